# slew repair by flavour on the routed top (flow/ebr_top/slew_eco.tcl), then the nets that it
# cannot repair routed again with wide wires
source flow/lib/flavour_eco.tcl
flavour_eco flow/ebr_top/slew_eco.tcl
source flow/ebr_top/reroute_eco.tcl
