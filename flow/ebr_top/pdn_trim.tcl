source flow/ebr_top/geometry.tcl

proc dbu_box { box } {
  return [lmap value $box { dbu $value }]
}

# routing layers that a supply shape touches
proc shape_layers { box } {
  if { ![$box isVia] } {
    return [list [[$box getTechLayer] getName]]
  }
  set via [$box getTechVia]
  if { $via == "NULL" } {
    set via [$box getBlockVia]
  }
  set names {}
  foreach via_box [$via getBoxes] {
    set layer [$via_box getTechLayer]
    if { [$layer getType] == "ROUTING" } {
      lappend names [$layer getName]
    }
  }
  return [lsort -unique $names]
}

# the parts of an interval that no cut covers
proc interval_rest { low high cuts } {
  set pieces [list [list $low $high]]
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut cut_low cut_high
    set kept {}
    foreach piece $pieces {
      lassign $piece piece_low piece_high
      if { $cut_high <= $piece_low || $cut_low >= $piece_high } {
        lappend kept $piece
        continue
      }
      if { $cut_low > $piece_low } { lappend kept [list $piece_low $cut_low] }
      if { $cut_high < $piece_high } { lappend kept [list $cut_high $piece_high] }
    }
    set pieces $kept
  }
  return $pieces
}

# Cut the supply wiring of some layers out of a list of boxes (dbu). Straps crossing a box keep
# their ends, and vias and pin shapes on those layers inside a box go. Ends shorter than four
# widths would hold no via, so they go too.
proc trim_supply { boxes layer_names } {
  set block [ord::get_db_block]
  set bucket_size 10000
  set buckets [dict create]
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    for { set bucket [expr { $x1 / $bucket_size }] } { $bucket <= $x2 / $bucket_size } { incr bucket } {
      dict lappend buckets $bucket $box
    }
  }

  set removed 0
  foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        set touched 0
        foreach name [shape_layers $shape] {
          if { [lsearch $layer_names $name] >= 0 } {
            set touched 1
          }
        }
        if { !$touched } {
          continue
        }
        lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] sx1 sy1 sx2 sy2
        set hits {}
        for { set bucket [expr { $sx1 / $bucket_size }] } { $bucket <= $sx2 / $bucket_size } { incr bucket } {
          if { ![dict exists $buckets $bucket] } {
            continue
          }
          foreach box [dict get $buckets $bucket] {
            lassign $box x1 y1 x2 y2
            if { $sx2 > $x1 && $sx1 < $x2 && $sy2 > $y1 && $sy1 < $y2 } {
              lappend hits $box
            }
          }
        }
        if { [llength $hits] == 0 } {
          continue
        }
        incr removed
        if { [$shape isVia] } {
          odb::dbSBox_destroy $shape
          continue
        }
        set layer [$shape getTechLayer]
        set shape_type [$shape getWireShapeType]
        set stub [expr { 4 * [$layer getWidth] }]
        odb::dbSBox_destroy $shape
        if { [$layer getDirection] == "VERTICAL" } {
          set cuts [lmap box [lsort -unique $hits] { list [lindex $box 1] [lindex $box 3] }]
          foreach piece [interval_rest $sy1 $sy2 $cuts] {
            lassign $piece low high
            if { $high - $low > $stub } {
              odb::dbSBox_create $swire $layer $sx1 $low $sx2 $high $shape_type
            }
          }
        } else {
          set cuts [lmap box [lsort -unique $hits] { list [lindex $box 0] [lindex $box 2] }]
          foreach piece [interval_rest $sx1 $sx2 $cuts] {
            lassign $piece low high
            if { $high - $low > $stub } {
              odb::dbSBox_create $swire $layer $low $sy1 $high $sy2 $shape_type
            }
          }
        }
      }
    }

    set bterm [$block findBTerm [$net getName]]
    foreach bpin [$bterm getBPins] {
      set pieces {}
      set trimmed 0
      foreach pin_box [$bpin getBoxes] {
        set layer [$pin_box getTechLayer]
        lassign [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]] px1 py1 px2 py2
        set cuts {}
        if { [lsearch $layer_names [$layer getName]] >= 0 } {
          for { set bucket [expr { $px1 / $bucket_size }] } { $bucket <= $px2 / $bucket_size } { incr bucket } {
            if { ![dict exists $buckets $bucket] } {
              continue
            }
            foreach box [dict get $buckets $bucket] {
              lassign $box x1 y1 x2 y2
              if { $px2 > $x1 && $px1 < $x2 && $py2 > $y1 && $py1 < $y2 } {
                lappend cuts [list $y1 $y2]
              }
            }
          }
        }
        if { [llength $cuts] == 0 } {
          lappend pieces [list $layer $px1 $py1 $px2 $py2]
          continue
        }
        incr trimmed
        foreach piece [interval_rest $py1 $py2 [lsort -unique $cuts]] {
          lassign $piece low high
          lappend pieces [list $layer $px1 $low $px2 $high]
        }
      }
      if { $trimmed == 0 } {
        continue
      }
      incr removed $trimmed
      odb::dbBPin_destroy $bpin
      set new_pin [odb::dbBPin_create $bterm]
      foreach piece $pieces {
        lassign $piece layer x1 y1 x2 y2
        odb::dbBox_create $new_pin $layer $x1 $y1 $x2 $y2
      }
      $new_pin setPlacementStatus FIRM
    }
  }
  return $removed
}

# boxes of the straps that go outside the dense zones, where only every n-th strap of a net
# stays, counted from the first
proc thinned_straps { layer_name keep zones } {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set vertical [expr { [$layer getDirection] == "VERTICAL" }]
  set boxes {}
  foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    set straps {}
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if { [$shape isVia] || [$shape getTechLayer] != $layer || [$shape getWireShapeType] != "STRIPE" } {
          continue
        }
        set width [expr { $vertical ? [$shape getDX] : [$shape getDY] }]
        lappend straps [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $width]
      }
    }
    # edge stubs of other widths are not counted
    set widths [lmap strap $straps { lindex $strap 4 }]
    set common [lindex [lsort -integer -decreasing -index 1 [lmap width [lsort -unique $widths] {
      list $width [llength [lsearch -all -exact $widths $width]] }]] 0 0]
    set straps [lsearch -all -inline -exact -index 4 $straps $common]
    set key [expr { $vertical ? 0 : 1 }]
    set tracks [lsort -integer -unique [lmap strap $straps { lindex $strap $key }]]
    foreach strap $straps {
      if { [lsearch -exact -integer -sorted $tracks [lindex $strap $key]] % $keep == 0 } {
        continue
      }
      lassign $strap x1 y1 x2 y2
      set covers {}
      foreach zone $zones {
        lassign $zone zx1 zy1 zx2 zy2
        if { $vertical && $zx1 <= $x1 && $zx2 >= $x2 } {
          lappend covers [list $zy1 $zy2]
        } elseif { !$vertical && $zy1 <= $y1 && $zy2 >= $y2 } {
          lappend covers [list $zx1 $zx2]
        }
      }
      if { $vertical } {
        foreach piece [interval_rest $y1 $y2 $covers] {
          lappend boxes [list $x1 [lindex $piece 0] $x2 [lindex $piece 1]]
        }
      } else {
        foreach piece [interval_rest $x1 $x2 $covers] {
          lappend boxes [list [lindex $piece 0] $y1 [lindex $piece 1] $y2]
        }
      }
    }
  }
  return $boxes
}

lassign [notch_box] notch_x notch_y die_width die_height
set partitions [partition_instances]

# the vertical feeds hold no cells, and their tracks go to the broadcast: straps and vias are
# taken out of them after the grid is built, since obstructions there make pdngen fail in
# channel repair (PDN-0179)
foreach feed [vertical_feeds] {
  set removed [trim_supply [list [dbu_box $feed]] {M5 M6 M7}]
  utl::info FLW 740 "feed [format {%.2f %.2f %.2f %.2f} {*}$feed]: $removed supply shapes trimmed"
}

# M7 stops 1 um below the notch's horizontal edge, clear of the sector pins there
set pin_clearance 1.0
set removed [trim_supply [list [dbu_box [list $notch_x [expr { $notch_y - $pin_clearance }] \
  $die_width $notch_y]]] {M7}]
utl::info FLW 741 "notch edge: $removed supply shapes trimmed"

# Dense zones, where M7 keeps every strap: the partitions and the channels between them, whose
# M7 carries no signal, the band above u_part3 and the hub's foot with the muon memories. The
# foot reaches past the first VSS feed row at 40 um and starts above the lane pins on M7, and
# the channels along the lower die edge stay sparse for the same pins. Each partition's zone
# takes in half a micron above and below, which holds the feed row at 20 um under u_part2.
set foot_low 3.0
set foot_high 45.0
lassign [box_um [[dict get $partitions 2] getBBox]] - - hub_left
lassign [box_um [[dict get $partitions 3] getBBox]] part3_x1 - part3_x2 part3_y2
set foot [dbu_box [list $hub_left $foot_low $part3_x1 $foot_high]]
set zones [list $foot [dbu_box [list $part3_x1 $part3_y2 $part3_x2 $notch_y]]]
dict for {index inst} $partitions {
  lassign [box_um [$inst getBBox]] x1 y1 x2 y2
  lappend zones [dbu_box [list $x1 [expr { $y1 - 0.5 }] $x2 [expr { $y2 + 0.5 }]]]
}
foreach channel [feed_channels] {
  if { [lindex $channel 1] > 0 } {
    lappend zones [dbu_box $channel]
  }
}
set removed [trim_supply [thinned_straps M7 8 $zones] {M7}]
utl::info FLW 742 "M7 outside the dense zones: $removed supply shapes trimmed"
set removed [trim_supply [thinned_straps M6 2 [list $foot]] {M6}]
utl::info FLW 743 "M6 outside the hub's foot: $removed supply shapes trimmed"

# pins, on tracks clear of the grid
source flow/ebr_top/pins.tcl
