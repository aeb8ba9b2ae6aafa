source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock wire (51 ohm/um) is a lower layer's. The tree is routed
# on M4 to M6, so its wires are estimated as M5 (19 ohm/um).
set_wire_rc -clock -layer M5
