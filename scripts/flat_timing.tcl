set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
set placed_top [expr {[info exists ::env(FLAT_PLACED_TOP)] && $::env(FLAT_PLACED_TOP) eq "1"}]
set partitions {u_part0 u_part1 u_part2 u_part3}

file mkdir $out
set facts [open $out/facts.tsv.part w]
set failures 0

proc fact {args} {
  puts $::facts [join $args \t]
  flush $::facts
}

proc judge {item ok detail} {
  set verdict [expr {$ok ? "PASS" : "FAIL"}]
  puts "$verdict $item: $detail"
  fact check $verdict $item $detail
  if {!$ok} { incr ::failures }
}

proc level {name} {
  if {[regexp {^(u_part[0-3])/} $name -> instance]} { return $instance }
  return top
}

proc finish {} {
  set verdict [expr {$::failures ? "FAIL" : "PASS"}]
  fact end $verdict
  close $::facts
  file rename -force $::out/facts.tsv.part $::out/facts.tsv
  puts "FLAT TIMING $::mode $::corner $verdict"
  exit [expr {$::failures ? 1 : 0}]
}

# an error anywhere below ends the session with a FAIL line
if {[catch {

fact session $mode $corner [expr {$placed_top ? "placed_top" : "final"}]

# liberty of one corner, in every flavor that timing repair may use
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process [dict get {slow SS fast FF} $corner]
set liberty {}
foreach flavor {LVT RVT SLVT} {
  foreach group [list AO_${flavor}_${process}_nldm_211120.lib.gz INVBUF_${flavor}_${process}_nldm_220122.lib.gz \
      OA_${flavor}_${process}_nldm_211120.lib.gz SEQ_${flavor}_${process}_nldm_220123.lib \
      SIMPLE_${flavor}_${process}_nldm_211120.lib.gz] {
    lappend liberty $library/asap7sc7p5t_$group
  }
}
# the register files have a typical view only, taken at both corners
lappend liberty $library/fakeregfile_128x64.lib $library/fakeregfile_64x64.lib

# inputs
set inputs [dict create top_netlist $::env(TOP_NETLIST) partition_netlist $::env(PARTITION_NETLIST) \
  partition_spef $::env(PARTITION_SPEF) sdc [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) :
    [dict get {func constraints/ebr_top.sdc shift constraints/ebr_top_shift.sdc} $mode]}]]
if {!$placed_top} { dict set inputs top_spef $::env(TOP_SPEF) }
foreach file $liberty { dict set inputs liberty/[file tail $file] $file }
set missing 0
dict for {name file} $inputs {
  set present [expr {$file ne "" && [file isfile $file]}]
  if {!$present} {
    judge input/$name 0 "[expr {$file eq "" ? "no file given" : "$file missing"}]"
    incr missing
  }
  fact input $name $file [expr {$present ? "present" : "missing"}]
}
if {$missing} { finish }
judge inputs 1 "[dict size $inputs] files present"
if {$placed_top} {
  puts "NOTE placed top: the top netlist is the placed one and carries no parasitics, so top wires are ideal and its clock has no tree"
}

# OpenSTA takes the condition (ENA) + (!ENA * SE) on the clock gate's falling clock arc as false
# once case analysis sets SE, and so stops every gated clock in the shift mode. The session reads
# copies of the SEQ libraries without that condition. The gate's other falling arc keeps its
# condition (!ENA * !SE), which covers the gated state.
suppress_msg 1212
file mkdir $out/liberty
foreach file $liberty {
  if {[string match *_SEQ_* [file tail $file]]} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set edits [regsub -all {(timing_type : combinational_fall;\s*\n\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    set file $out/liberty/[file tail $file]
    set channel [open $file w]
    puts -nonewline $channel $text
    close $channel
    fact liberty [file tail $file] $edits
  }
  read_liberty $file
}

# link
read_verilog [dict get $inputs partition_netlist]
read_verilog [dict get $inputs top_netlist]
if {[catch { link_design -no_black_boxes ebr_top } message]} {
  judge link 0 "ebr_top does not link: $message"
  finish
}
if {![sta::network_is_linked]} {
  judge link 0 "ebr_top does not link, the modules or cells not found are listed in the session log"
  finish
}
set linked {}
foreach instance $partitions {
  set cell [get_cells -quiet $instance]
  if {$cell ne "" && [get_property $cell ref_name] eq "ebr_partition"} { lappend linked $instance }
}
set leaves [sta::network_leaf_instance_count]
judge link [expr {[llength $linked] == 4}] "ebr_top linked with [llength $linked] of 4 partitions ($linked), $leaves leaf instances"
if {[llength $linked] != 4} { finish }

# parasitics
# The top's SPEF goes first. A partition read with -path adds its part of each boundary net
# to the top's network, whereas a top SPEF read later replaces the partitions' parts.
set spefs [lmap instance $partitions { list -path $instance [dict get $inputs partition_spef] }]
if {!$placed_top} { set spefs [linsert $spefs 0 [list [dict get $inputs top_spef]]] }
foreach spef $spefs {
  if {[catch { read_spef {*}$spef } message]} {
    judge parasitics 0 "read_spef $spef stopped: $message"
    finish
  }
}

# constraints
# With the tree flag set, the port budgets of the SDC count from the propagated clock arrival.
# The SDC sets its loads before it asks for an arrival, so the parasitics read above stay valid.
# Sign-off sees each partition as a macro, so its port budgets count from the mean of the top's
# own registers. The copy of the SDC read here leaves the partitions' registers out of that mean
# too, where the flat netlist would count all 44,489 registers.
set ::clock_tree_built 1
set channel [open [dict get $inputs sdc]]
set text [read $channel]
close $channel
set edits [regsub -line {^source /opt/signoff/sdc\.tcl$} $text \
  "&\nsource [file normalize scripts/flat/top_registers.tcl]" text]
if {$edits != 1} {
  judge constraints 0 "[dict get $inputs sdc] does not source the sign-off clock arrival helper once"
  finish
}
set channel [open $out/[file tail [dict get $inputs sdc]] w]
puts -nonewline $channel $text
close $channel
source $out/[file tail [dict get $inputs sdc]]
# The functional constraints name the partitions' scan inputs as macro pins. Linked flat they are
# hierarchical pins and no endpoint, so that false path is given again through them.
if {$mode eq "func"} {
  set_false_path -through [get_pins u_part*/scan_in*]
}
# the banks have a typical view only, and the partition's constraints give them 10%, which the
# top's constraints do not carry
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# annotation
# A driver without a load has nothing to annotate (dummy clock loads, unused adder outputs).
# Without the top's SPEF only the nets that stay inside a partition are judged.
report_parasitic_annotation -report_unannotated > $out/unannotated.txt
set report [split [read [set channel [open $out/unannotated.txt]]] \n]
close $channel
set found [lsearch -all -inline -regexp $report {^Found \d+ }]
if {[llength $found] != 2} {
  judge parasitics 0 "report_parasitic_annotation gave [llength $found] of its 2 summary lines"
  finish
}
set missed {}
set skipped 0
foreach line $report {
  if {![regexp {^ (\S.*)$} $line -> name]} continue
  set name [string map {\\ {}} [string trim $name]]
  if {[catch { sta::get_port_pin_error driver $name } pin]} {
    judge parasitics 0 "unannotated driver $name is not in the netlist"
    continue
  }
  set loads 0
  set outside 0
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_hierarchical]} continue
    if {[$other is_load]} { incr loads }
    if {[level [get_full_name $other]] eq "top"} { incr outside }
  }
  $pins finish
  if {$loads == 0 || ($placed_top && ($outside || [level $name] eq "top"))} {
    incr skipped
    continue
  }
  lappend missed $name
}
fact annotation [llength $missed] $skipped
judge parasitics [expr {[llength $missed] == 0}] [string cat "[llength $missed] loaded drivers without parasitics" \
  [expr {[llength $missed] ? " (first [join [lrange $missed 0 4] {, }])" : ""}] \
  ", $skipped drivers without loads[expr {$placed_top ? " or on top nets" : ""}] left out"]

# unconstrained endpoints
# Both reset ports are asynchronous and carry no input delay, so the first stages of their
# synchronizers have no arrival in this session. Their set_max_delay bounds lie inside the top
# and are judged by the top's own timing.
set expected {u_reset_ctrl.u_core_sync.stage1*/D u_reset_ctrl.u_cfg_sync.stage1*/D}
# In the functional mode the scan input of each partition chain's first flop is reached only
# through the false path to the partition's scan inputs, so there may be one a chain.
set first_scan_inputs 0
set scan_inputs_seen 0
if {$mode eq "func"} {
  lappend expected u_part*/SI
  set first_scan_inputs [llength [get_pins u_part*/scan_in*]]
}
check_setup -verbose -unconstrained_endpoints > $out/unconstrained.txt
set unexpected {}
set allowed 0
set listed 0
set channel [open $out/unconstrained.txt]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s+(\S+)$} $line -> endpoint]} {
    incr listed
    set endpoint [string map {\\ {}} $endpoint]
    set known 0
    foreach pattern $expected { if {[string match $pattern $endpoint]} { set known 1 } }
    if {[string match u_part*/SI $endpoint]} { incr scan_inputs_seen }
    if {$known} { incr allowed } else { lappend unexpected $endpoint }
  } elseif {[string trim $line] ne "" && ![regexp {unconstrained endpoints} $line]} {
    judge unconstrained 0 "unread line in check_setup: $line"
  }
}
close $channel
if {$scan_inputs_seen > $first_scan_inputs} {
  judge unconstrained 0 "$scan_inputs_seen unconstrained scan inputs in the partitions, at most $first_scan_inputs expected"
}
fact unconstrained $listed $allowed [llength $unexpected]
judge unconstrained [expr {[llength $unexpected] == 0}] [string cat \
  "[llength $unexpected] unconstrained endpoints beyond the $allowed expected" \
  [expr {[llength $unexpected] ? " (first [join [lrange $unexpected 0 4] {, }])" : ""}]]

# slack
foreach {check side} {setup max hold min} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  set violations [sta::endpoint_violation_count $side]
  fact slack $check $worst $total $violations
  judge slack/$check [expr {$worst >= 0}] [format "WNS %.1f ps, TNS %.1f ps, %d violating endpoints" $worst $total $violations]
  report_checks -path_delay $side -format full_clock_expanded -fields {slew cap fanout} -digits 2 > $out/worst_$check.rpt
  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
  set from [get_full_name [get_property $path startpoint]]
  set to [get_full_name [get_property $path endpoint]]
  fact path $check worst [get_property $path slack] $from $to [level $from] [level $to]
}

# boundary paths
# Every path that crosses a partition boundary passes one of the partitions' pins. Up to four
# paths to each endpoint are kept, so that a top register fed by every partition shows each of
# them, and a path counts when its start and end lie in different levels.
set boundary [get_pins [lmap instance $partitions { string cat $instance /* }]]
foreach {check side} {setup max hold min} {
  set crossing {}
  foreach path [find_timing_paths -through $boundary -path_delay $side -group_path_count 100000 \
      -endpoint_path_count 4 -unique_paths_to_endpoint -sort_by_slack] {
    set from [get_full_name [get_property $path startpoint]]
    set to [get_full_name [get_property $path endpoint]]
    if {[level $from] eq [level $to]} continue
    lappend crossing $path
    fact path $check crossing [get_property $path slack] $from $to [level $from] [level $to]
  }
  if {[llength $crossing] == 0} {
    judge boundary/$check 0 "no path crosses a partition boundary"
    continue
  }
  set worst [get_property [lindex $crossing 0] slack]
  judge boundary/$check [expr {$worst >= 0}] [format "%d crossing paths, worst slack %.1f ps" [llength $crossing] $worst]
  sta::redirect_file_begin $out/boundary_$check.rpt
  sta::report_path_ends [lrange $crossing 0 9]
  sta::redirect_file_end
}

# clock arrival at the registers, register files left out
set arrivals [open $out/clock_arrivals.tsv w]
puts $arrivals "pin\tlevel\tlate_ps\tearly_ps"
foreach pin [all_registers -clock_pins -edge_triggered -clock [get_clocks clk_core]] {
  if {[string match fakeregfile* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set name [get_full_name $pin]
  puts $arrivals [join [list $name [level $name] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]] \t]
}
close $arrivals

} message]} {
  judge session 0 "stopped: [lindex [split $message \n] 0]"
}
finish
