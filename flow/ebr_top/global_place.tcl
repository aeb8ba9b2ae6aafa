# the muon lane registers of group 3 and the lane port buffers were locked only for global
# placement, and the port nets held only from the flow's port buffering
foreach inst $::lane_register_cells {
  $inst setPlacementStatus PLACED
  if { [string match *_port_buffer [$inst getName]] } {
    [[$inst findITerm Y] getNet] setDoNotTouch 0
  }
}
utl::info FLW 726 "released [llength $::lane_register_cells] muon lane cells and lane port buffers"

# scan chains through the partitions and the top's own flops; the partitions' chain lengths
# come from their own stitching report, since the abstract does not show them
set lengths {}
set report [open $::env(PARTITION_SCAN_REPORT)]
foreach line [lrange [split [string trim [read $report]] "\n"] 1 end] {
  lappend lengths [lindex $line 1]
}
close $report
if { [llength $lengths] != 8 } {
  utl::error FLW 727 "expected 8 partition chains in $::env(PARTITION_SCAN_REPORT), found [llength $lengths]"
}
source flow/ebr_top/scan_chains.tcl
stitch_top_scan_chains $lengths 2.16 $::env(REPORTS_DIR)/3_scan_chains.txt

# Each synchronizer's second stage stands beside its first, since global placement drew the core
# reset synchronizer's stages 126 um apart, toward their different loads.
dict for {first second} [top_scan_synchronizers] {
  set box [$first getBBox]
  top_scan_place $second [$box xMax] [$box yMin]
}
