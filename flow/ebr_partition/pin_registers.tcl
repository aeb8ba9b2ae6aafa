source flow/lib/pin_registers.tcl

# registers of the left and bottom ports beside their pins, at most about 10
# um along the edge plus the box depth away; the end of global placement
# releases them
set ::pin_register_names [concat \
  [place_pin_registers left 10.0 1.0 0.4] \
  [place_pin_registers bottom 10.0 1.0 0.4]]

# Inverters of one or two fingers that drive 12 loads or more are made three fingers wide. As
# placed in run 017, such inverters behind the broadcast registers (20 FIFO entries each)
# broke their capacitance limit, and placement's repair gave 485 of their nets 507 buffers.
set widened 0
foreach inst [[ord::get_db_block] getInsts] {
  if { ![regexp {^INVx[12]_(ASAP7_75t_[LR])$} [[$inst getMaster] getName] -> flavour] } {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if { $net eq "NULL" || [llength [$net getITerms]] < 13 } {
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster INVx3_$flavour]
  incr widened
}
utl::info FLW 781 "$widened inverters driving 12 loads or more made INVx3"
