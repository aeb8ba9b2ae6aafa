yosys -import

set rtl $::env(EQUIV_RTL)
set netlist $::env(EQUIV_NETLIST)
set work $::env(EQUIV_WORK)
set libs $::env(PLATFORM_DIR)/lib/NLDM

proc read_list { path } {
  set names {}
  foreach line [split [read [open $path]] "\n"] {
    if { [regexp {^[^/]+/(.+)$} $line -> name] } {
      lappend names $name
    }
  }
  return $names
}

# Clock gates and banks become ports named after their instances on both
# sides, registers keep their RTL names, and every other internal name is
# hidden, so that only these and the ports are compared.
proc cut_instances {} {
  expose -evert t:ICGx1_ASAP7_75t_R t:ICGx4_ASAP7_75t_R t:fakeregfile_128x64
}

# functional mode: scan_en held low, and the scan outputs left out
proc hold_scan {} {
  delete -port w:scan_en w:scan_out
  connect -set scan_en 1'b0
  yosys rename -hide w:scan_en w:scan_out
}

# Revision B's RTL
read_verilog -lib eco/clock_gate_cell.v
read_verilog -lib macros/fakeregfile_128x64.v
read_slang {*}[lmap file {ebr_pkg ebr_partition ebr_sector_fifo ebr_clock_gate ebr_bank ebr_bank_arbiter
  ebr_bank_ram ebr_readout ebr_merge ebr_part_regs ebr_drop_counter} { string cat $rtl/$file.sv }] \
  --top ebr_partition -D SYNTHESIS
hierarchy -check -top ebr_partition
yosys proc
flatten
async2sync
dffunmap
techmap
opt_clean
splitnets
cut_instances
tee -q -o $work/gold_registers.txt select -list {t:$_DFF_*} %x:+\[Q\] {t:$_DFF_*} %d
setattr -set compared 1 {*}[lmap name [read_list $work/gold_registers.txt] { string cat "w:$name" }]
yosys rename -hide w:* a:compared %d
hold_scan
yosys rename ebr_partition gold
design -stash gold

# the netlist, with Liberty's logic cells and a model of each scan flop that it uses
read_verilog -lib macros/fakeregfile_128x64.v
foreach group {AO INVBUF OA SIMPLE} {
  foreach flavor {L R} {
    read_liberty -ignore_miss_func [glob $libs/asap7sc7p5t_${group}_${flavor}VT_TT_nldm_2*.lib.gz]
  }
}
set models [open $work/scan_flops.v w]
foreach master [lsort -unique [regexp -all -inline {\mSDFHx\d+_ASAP7_75t_[A-Z]+\M} [read [open $netlist]]]] {
  puts $models [string map [list SDFHx1_ASAP7_75t_L $master] [read [open eco/scan_flop_model.v]]]
}
close $models
read_verilog eco/clock_gate_cell.v
read_verilog $work/scan_flops.v
read_verilog $netlist
hierarchy -check -top ebr_partition
flatten
yosys proc
opt_clean
cut_instances

# The state of flop NAME$_SUFFIX is RTL register NAME, with / for the hierarchy
# that synthesis kept.
tee -q -o $work/gate_registers.txt select -list {w:*.state}
yosys rename -hide w:* {w:*.state} %d
yosys cd ebr_partition
set gate_registers {}
foreach state [read_list $work/gate_registers.txt] {
  regsub {\$_[A-Z0-9_]+\.state$} $state {} name
  set name [string map {/ .} $name]
  yosys rename $state $name
  lappend gate_registers $name
}
yosys cd ..

# every register must have its namesake on the other side
set unmatched {}
set names [dict create]
foreach name [read_list $work/gold_registers.txt] {
  dict set names $name "RTL $name"
}
foreach name $gate_registers {
  if { [dict exists $names $name] } {
    dict unset names $name
  } else {
    lappend unmatched "netlist $name"
  }
}
set unmatched [concat [dict values $names] $unmatched]
if { [llength $unmatched] > 0 } {
  error "[llength $unmatched] registers without a namesake: [lrange $unmatched 0 9]"
}
log "registers matched by name: [llength $gate_registers]"
hold_scan
yosys rename ebr_partition gate
design -stash gate

design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2
tee -o $work/unproven.txt equiv_status
equiv_status -assert
