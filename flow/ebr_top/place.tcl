source flow/ebr_top/geometry.tcl
source flow/lib/scan_enable.tcl
source flow/ebr_top/lane_registers.tcl

# A buffer beside each lane port that a partition drives, in the rows between the port and the
# partition or the strip under u_part2, locked through global placement like the muon lane
# registers. The port side of each buffer is held from the flow's own port buffering.
set block [ord::get_db_block]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set lane_buffers 0
foreach bterm [$block getBTerms] {
  set port_net [$bterm getNet]
  if { $port_net == "NULL" || ![regexp {^lane[0-3]_} [$bterm getName]] } {
    continue
  }
  set source ""
  foreach iterm [$port_net getITerms] {
    if { [$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] == "ebr_partition" } {
      set source $iterm
    }
  }
  if { $source == "" } {
    continue
  }
  # names without brackets, which readers of the parasitics take for a bus bit
  set stem [string map {[ _ ] {}} [$bterm getName]]
  set lane_net [odb::dbNet_create $block "${stem}_partition"]
  $source disconnect
  $source connect $lane_net
  set buffer [odb::dbInst_create $block $buffer_master "${stem}_port_buffer"]
  [$buffer findITerm A] connect $lane_net
  [$buffer findITerm Y] connect $port_net
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr { [$core xMin] + (([$box xMin] - [$core xMin]) / [$site getWidth]) * [$site getWidth] }]
  $buffer setLocation $x [$core yMin]
  $buffer setPlacementStatus LOCKED
  $port_net setDoNotTouch 1
  lappend ::lane_register_cells $buffer
  incr lane_buffers
}
utl::info FLW 750 "$lane_buffers lane port buffers beside their pins"

# broadcast feeds and lanes over a partition
source flow/ebr_top/feed_repeaters.tcl
lappend ::lane_register_cells {*}[place_feed_repeaters]
lappend ::lane_register_cells {*}[place_lane_repeaters]
lappend ::lane_register_cells {*}[place_muon_repeaters]
