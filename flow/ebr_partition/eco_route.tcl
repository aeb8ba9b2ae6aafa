source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source flow/lib/clock_tree.tcl

# routed database as signed off, with its extraction read for each corner
read_db $::env(RESULTS_DIR)/6_final_before_eco.odb
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final_before_eco.spef
}
set ::clock_tree_built 1
read_sdc $::env(PARTITION_SDC)
set_propagated_clock [all_clocks]

report_clock_tree
report_timing_corners "before the ECO"
report_check_types -max_slew -violators

set block [ord::get_db_block]
set touched {}

# Moves a net's loads onto a new buffer that hangs on the driver net, placed
# at x, y (um) for the legalizer to settle.
proc split_loads { driver_net loads master_name name x y } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] "${name}_buffer"]
  set net [odb::dbNet_create $block $name]
  [$buffer findITerm A] connect $driver_net
  [$buffer findITerm Y] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation [expr { round($x * 1000) }] [expr { round($y * 1000) }]
  $buffer setPlacementStatus PLACED
  utl::info FLW 780 "[llength $loads] loads of [$driver_net getName] on ${name}_buffer ($master_name)"
  return $net
}

proc centroid { iterms } {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  set count [llength $iterms]
  list [expr { $sum_x / $count / 1000.0 }] [expr { $sum_y / $count / 1000.0 }]
}

remove_fillers
global_route -start_incremental

# scan enable
# place5433 drives the SE pins of 84 entry flops over 13 x 10 um. The flops of
# g_sector[0].g_local[0] lie 8 to 13 um left of it and take the slowest edges,
# so they get two buffers of their own beside place5433, split at their
# median row, and place5433 keeps those of g_local[1].
set scan_buffer [$block findInst place5433]
set scan_input [[$scan_buffer findITerm A] getNet]
set scan_net [[$scan_buffer findITerm Y] getNet]
set far {}
foreach iterm [$scan_net getITerms] {
  set name [string map {\\ {}} [[$iterm getInst] getName]]
  if { ![$iterm isOutputSignal] && [string first {g_sector[0].g_local[0].} $name] == 0 } {
    lassign [$iterm getAvgXY] found x y
    lappend far [list $y $iterm]
  }
}
set far [lmap entry [lsort -real -index 0 $far] { lindex $entry 1 }]
set half [expr { [llength $far] / 2 }]
set groups [list [lrange $far 0 [expr { $half - 1 }]] [lrange $far $half end]]
lappend touched $scan_input $scan_net
foreach group $groups index {0 1} {
  lappend touched [split_loads $scan_input $group [[$scan_buffer getMaster] getName] \
    scan_enable_$index {*}[centroid $group]]
}

# long AOI22x1 nets
# Each drives two loads about 60 um away at the slow edge's limit. A repeater
# halfway along halves the wire that the AOI22x1 drives.
foreach {driver_name index} {_25250_ 0 _25279_ 1} {
  set driver [[$block findInst $driver_name] findITerm Y]
  set net [$driver getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      lappend loads $iterm
    }
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  lassign [centroid $loads] load_x load_y
  lappend touched $net
  lappend touched [split_loads $net $loads BUFx4f_ASAP7_75t_R repeater_$index \
    [expr { ($driver_x / 1000.0 + $load_x) / 2 }] [expr { ($driver_y / 1000.0 + $load_y) / 2 }]]
}

# bank clock buffers
# bank_clock_buffer_10 and _11 stand on either side of the VDD rail between
# rows 404 and 405, which drops 7.1 mV under them, while the rails a row
# lower drop under 0.5 mV. They are sent two and six rows down, onto other
# rails, and keep their nets.
set rows {}
foreach row [$block getRows] {
  dict set rows [[$row getBBox] yMin] $row
}
foreach {name rows_down} {bank_clock_buffer_10 2 bank_clock_buffer_11 6} {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set target [expr { [$box yMin] - $rows_down * [[$inst getMaster] getHeight] }]
  $inst setLocation [$box xMin] $target
  $inst setOrient [[dict get $rows $target] getOrient]
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" } {
      lappend touched [$iterm getNet]
    }
  }
}
global_connect

# legalize the new and moved cells only
set new_names {scan_enable_0_buffer scan_enable_1_buffer repeater_0_buffer repeater_1_buffer \
  bank_clock_buffer_10 bank_clock_buffer_11}
set placed {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $new_names } {
    lappend placed $inst
    $inst setPlacementStatus LOCKED
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach name $new_names {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  utl::info FLW 781 [format "%s (%s) at %.3f %.3f %s" $name [[$inst getMaster] getName] \
    [expr { [$box xMin] / 1000.0 }] [expr { [$box yMin] / 1000.0 }] [$inst getOrient]]
}
foreach name {bank_clock_buffer_10 bank_clock_buffer_11} {
  set box [[$block findInst $name] getBBox]
  if { [$box yMin] <= 109620 && [$box yMax] >= 109620 } {
    utl::error FLW 782 "$name is still on the VDD rail at 109.62 um"
  }
}

# reroute the touched nets
# With its old wires kept, the router finds no access point on this untouched
# SE pin (DRT-1231) and stops, so its net is routed again as well.
foreach {inst_name pin} {{g_sector\[1\].g_local\[1\].u_fifo.g_entry\[4\].stored\[18\]$_DFF_P_} SE} {
  lappend touched [[[$block findInst $inst_name] findITerm $pin] getNet]
}
set touched [lsort -unique $touched]
foreach net $touched {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 783 "[llength $touched] nets rerouted: [join [lmap net $touched { $net getName }] {, }]"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
  -droute_end_iter 64 -verbose 1
if { ![design_is_routed] } {
  utl::error FLW 784 "the ECO left unrouted nets"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
