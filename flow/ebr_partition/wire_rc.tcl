source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock wire (51 ohm/um) is a lower layer's. The tree's trunk is
# routed on M4 to M6, so clock wires are estimated as M5 (19 ohm/um). The global
# router takes the leaves to M2 and M3, which this estimate does not see.
set_wire_rc -clock -layer M5
