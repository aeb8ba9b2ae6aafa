yosys -import

# the flow's flavors and its banned cells, at the slow corner
set libs $::env(PLATFORM_DIR)/lib/NLDM
set liberty {}
foreach group {AO INVBUF OA SIMPLE} {
  foreach flavor {L R} {
    lappend liberty -liberty [glob $libs/asap7sc7p5t_${group}_${flavor}VT_SS_nldm_2*.lib.gz]
  }
}
set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $pattern
}

foreach {- path} $liberty {
  read_liberty -lib $path
}
read_verilog -sv eco/arbiter_patch.sv
synth -flatten -top ebr_arbiter_patch
abc {*}$liberty {*}$dont_use
opt_clean -purge
stat
write_verilog -noattr $::env(PATCH_NETLIST)
