proc um { dbu } {
  return [ord::dbu_to_microns $dbu]
}

proc dbu { microns } {
  return [ord::microns_to_dbu $microns]
}

proc box_um { box } {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# the top-right quarter of the outline, kept for the link deserializers
proc notch_box { } {
  set die [[ord::get_db_block] getDieArea]
  set width [um [$die dx]]
  set height [um [$die dy]]
  return [list [expr { $width / 2 }] [expr { $height / 2 }] $width $height]
}

proc partition_instances { } {
  set partitions [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == "ebr_partition" &&
         [regexp {part\D{0,3}([0-3])} [$inst getName] -> index] } {
      dict set partitions $index $inst
    }
  }
  if { [dict size $partitions] != 4 } {
    utl::error FLW 720 "expected four ebr_partition instances, found [dict size $partitions]"
  }
  return $partitions
}

# side of a placed partition that carries its broadcast pins
proc pin_side { inst } {
  lassign [box_um [$inst getBBox]] x1 y1 x2 y2
  lassign [box_um [[$inst findITerm {brd_data[0]}] getBBox]] px1 py1 px2 py2
  set distances [dict create left [expr { $px1 - $x1 }] right [expr { $x2 - $px2 }] \
    bottom [expr { $py1 - $y1 }] top [expr { $y2 - $py2 }]]
  return [lindex [lsort -real -stride 2 -index 1 $distances] 0]
}

# feed channels carry wires only: a gap of up to 15 um between a placed partition and another
# partition or the die edge, and the gap in front of a partition's broadcast edge where another
# partition or the notch closes it within 25 um
proc feed_channels { } {
  set limit 15.0
  set pin_limit 25.0
  set die [[ord::get_db_block] getDieArea]
  set width [um [$die dx]]
  set height [um [$die dy]]
  set partitions [partition_instances]

  set obstacles [list \
    [list 0 [expr { -$height }] $width 0] \
    [list [expr { -$width }] 0 0 $height] \
    [list $width 0 [expr { 2 * $width }] $height] \
    [list 0 $height $width [expr { 2 * $height }]]]
  dict for {index inst} $partitions {
    lappend obstacles [box_um [$inst getBBox]]
  }
  set closing [concat [lrange $obstacles 4 end] [list [notch_box]]]

  set channels {}
  dict for {index inst} $partitions {
    lassign [box_um [$inst getBBox]] px1 py1 px2 py2
    set gaps [dict create]
    set pin_edge [pin_side $inst]
    foreach {obstacle_list side_limit} [list $obstacles $limit $closing $pin_limit] {
      foreach obstacle $obstacle_list {
        lassign $obstacle ox1 oy1 ox2 oy2
        set found {}
        if { $oy1 < $py2 && $oy2 > $py1 } {
          if { $ox1 >= $px2 } { lappend found right [expr { $ox1 - $px2 }] }
          if { $ox2 <= $px1 } { lappend found left [expr { $px1 - $ox2 }] }
        }
        if { $ox1 < $px2 && $ox2 > $px1 } {
          if { $oy1 >= $py2 } { lappend found top [expr { $oy1 - $py2 }] }
          if { $oy2 <= $py1 } { lappend found bottom [expr { $py1 - $oy2 }] }
        }
        foreach {side gap} $found {
          if { $side_limit == $pin_limit && $side != $pin_edge } {
            continue
          }
          if { $gap < $side_limit && (![dict exists $gaps $side] || $gap < [dict get $gaps $side]) } {
            dict set gaps $side $gap
          }
        }
      }
    }
    dict for {side gap} $gaps {
      switch $side {
        right { lappend channels [list $px2 $py1 [expr { $px2 + $gap }] $py2] }
        left { lappend channels [list [expr { $px1 - $gap }] $py1 $px1 $py2] }
        top { lappend channels [list $px1 $py2 $px2 [expr { $py2 + $gap }]] }
        bottom { lappend channels [list $px1 [expr { $py1 - $gap }] $px2 $py1] }
      }
    }
  }
  return [lsort -unique $channels]
}

# the channel to u_part0 and the strip to u_part1: vertical feeds inside the die
proc vertical_feeds { } {
  set width [um [[[ord::get_db_block] getDieArea] dx]]
  set feeds {}
  foreach channel [feed_channels] {
    lassign $channel x1 y1 x2 y2
    if { $y2 - $y1 > $x2 - $x1 && $x1 > 0 && $x2 < $width } {
      lappend feeds $channel
    }
  }
  return $feeds
}
