# setup and hold repair by flavour on the routed partition (flow/ebr_partition/timing_eco.tcl)
source flow/lib/flavour_eco.tcl
flavour_eco flow/ebr_partition/timing_eco.tcl
