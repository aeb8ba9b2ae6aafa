# the muon lane registers of group 3 were locked only for global placement
foreach inst $::lane_register_cells {
  $inst setPlacementStatus PLACED
}
utl::info FLW 726 "released [llength $::lane_register_cells] muon lane cells of group 3"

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
