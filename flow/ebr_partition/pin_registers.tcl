source flow/lib/pin_registers.tcl

# registers of the left and bottom ports beside their pins, at most about 10
# um along the edge plus the box depth away; the end of global placement
# releases them
set ::pin_register_names [concat \
  [place_pin_registers left 10.0 1.0 0.4] \
  [place_pin_registers bottom 10.0 1.0 0.4]]
