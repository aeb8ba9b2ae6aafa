# slew repair by flavour on the routed top (flow/ebr_top/slew_eco.tcl)
source flow/lib/flavour_eco.tcl
flavour_eco flow/ebr_top/slew_eco.tcl
