# registers behind an output port, with the single-input cells between them
proc output_register_cells { net depth } {
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [$master isBlock] } {
      return {}
    }
    if { [regexp {^(SDF|DFF)} [$master getName]] } {
      return [list $inst]
    }
    set inputs {}
    foreach input [$inst getITerms] {
      if { [$input isInputSignal] && [$input getNet] != "NULL" } {
        lappend inputs $input
      }
    }
    if { $depth == 0 || [llength $inputs] != 1 } {
      return {}
    }
    set beyond [output_register_cells [[lindex $inputs 0] getNet] [expr { $depth - 1 }]]
    if { [llength $beyond] > 0 } {
      return [concat [list $inst] $beyond]
    }
    return {}
  }
  return {}
}

# Group 3's muon lane registers, the cells to their pins and the gate at each D are placed in
# the column right of u_part3, from its foot up and in pin order, and locked for global
# placement, which then places their memory side around them. A region fence made global
# placement diverge (GPL-0304), so the cells are placed by hand and released afterwards.
set block [ord::get_db_block]
set lane_ports {}
foreach bterm [$block getBTerms] {
  if { ![regexp {^lane3_(data|valid)} [$bterm getName]] || [$bterm getNet] == "NULL" } {
    continue
  }
  set cells [output_register_cells [$bterm getNet] 3]
  if { [llength $cells] == 0 } {
    continue
  }
  set register [lindex $cells end]
  set data [[$register findITerm D] getNet]
  if { [llength [$data getITerms]] == 2 } {
    foreach iterm [$data getITerms] {
      if { [$iterm isOutputSignal] } {
        lappend cells [$iterm getInst]
      }
    }
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  lappend lane_ports [list [expr { ([$box xMin] + [$box xMax]) / 2 }] $cells]
}
if { [llength $lane_ports] != 65 } {
  utl::error FLW 724 "expected 65 muon lane ports of group 3 with a register, found [llength $lane_ports]"
}

set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set core [$block getCoreArea]
set part3 [[$block findInst u_part3] getBBox]
set column_x1 [expr { [$part3 xMax] + [dbu 2.5] }]
set column_x1 [expr { [$core xMin] + (($column_x1 - [$core xMin] + $site_width - 1) / $site_width) * $site_width }]
set column_x2 [expr { $column_x1 + [dbu 10.0] }]

# every other row, so that taps, port buffers and repair find room between them
set x $column_x1
set y [expr { [$core yMin] + $row_height }]
set ::lane_register_cells {}
foreach port [lsort -integer -index 0 $lane_ports] {
  foreach inst [lindex $port 1] {
    set width [[$inst getMaster] getWidth]
    if { $x + $width > $column_x2 } {
      set x $column_x1
      set y [expr { $y + 2 * $row_height }]
    }
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    lappend ::lane_register_cells $inst
    set x [expr { $x + $width + $site_width }]
  }
}
utl::info FLW 725 [format "muon lane 3: %d cells locked at %.2f to %.2f um, up to y %.2f um" \
  [llength $::lane_register_cells] [um $column_x1] [um $column_x2] [um [expr { $y + $row_height }]]]
