source flow/ebr_top/geometry.tcl

# the vertical feeds hold no cells, and their tracks go to the broadcast: straps and vias are
# taken out of them after the grid is built, since obstructions there make pdngen fail in
# channel repair (PDN-0179)
proc trim_supply { x1 y1 x2 y2 } {
  set block [ord::get_db_block]
  set cut [list [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
  lassign $cut cx1 cy1 cx2 cy2
  set removed 0
  foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box xMax] <= $cx1 || [$box xMin] >= $cx2 || [$box yMax] <= $cy1 || [$box yMin] >= $cy2 } {
          continue
        }
        if { [$box isVia] } {
          odb::dbSBox_destroy $box
          incr removed
          continue
        }
        set layer [$box getTechLayer]
        if { [lsearch {M5 M6 M7} [$layer getName]] < 0 } {
          continue
        }
        set shape [$box getWireShapeType]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] bx1 by1 bx2 by2
        odb::dbSBox_destroy $box
        incr removed
        if { [$layer getDirection] == "VERTICAL" } {
          if { $by1 < $cy1 } { odb::dbSBox_create $swire $layer $bx1 $by1 $bx2 $cy1 $shape }
          if { $by2 > $cy2 } { odb::dbSBox_create $swire $layer $bx1 $cy2 $bx2 $by2 $shape }
        } else {
          if { $bx1 < $cx1 } { odb::dbSBox_create $swire $layer $bx1 $by1 $cx1 $by2 $shape }
          if { $bx2 > $cx2 } { odb::dbSBox_create $swire $layer $cx2 $by1 $bx2 $by2 $shape }
        }
      }
    }
  }
  foreach net [list VDD VSS] {
    set bterm [$block findBTerm $net]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if { [$box xMax] <= $cx1 || [$box xMin] >= $cx2 || [$box yMax] <= $cy1 || [$box yMin] >= $cy2 } {
          continue
        }
        set layer [$box getTechLayer]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] bx1 by1 bx2 by2
        odb::dbBPin_destroy $bpin
        incr removed
        set pieces {}
        if { $by1 < $cy1 } { lappend pieces [list $bx1 $by1 $bx2 $cy1] }
        if { $by2 > $cy2 } { lappend pieces [list $bx1 $cy2 $bx2 $by2] }
        foreach piece $pieces {
          set new_pin [odb::dbBPin_create $bterm]
          odb::dbBox_create $new_pin $layer {*}$piece
          $new_pin setPlacementStatus FIRM
        }
        break
      }
    }
  }
  utl::info FLW 740 "feed [format {%.2f %.2f %.2f %.2f} $x1 $y1 $x2 $y2]: $removed supply shapes trimmed"
}

foreach feed [vertical_feeds] {
  trim_supply {*}$feed
}

# pins, on tracks clear of the grid
source flow/ebr_top/pins.tcl
