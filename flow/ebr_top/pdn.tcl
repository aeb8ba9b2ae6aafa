source flow/ebr_top/geometry.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps over the L; the notch stays obstructed on every layer. M6 and M7 are laid at
# their dense pitch everywhere, and pdn_trim.tcl thins them outside the dense zones to every
# second M6 and every eighth M7 strap, which are the straps of the sparse grid.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.131 -pitch 1.35 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}

# partitions: their M6 supply pins are joined from the top's M7 straps
define_pdn_grid -name partition -macro -cells ebr_partition -voltage_domains CORE \
  -grid_over_pg_pins
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}

# Muon memories: M5 straps over the right half of the M4 supply pins, from just right of the
# middle, where the drop analysis draws each pin's current, so that the lane pins under the
# memory of list 3 keep their M5 tracks. Wider straps get vias whose M4 is as tall as the pin,
# 96 nm, which breaks M4.W.3, so they stay at 0.12 um. The last VSS strap lies on the pins' ends
# and gets no via there (PDN-0110). The core's M6 crosses them.
define_pdn_grid -name memory -macro -cells fakeregfile_64x64 -voltage_domains CORE \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid memory -layer M5 -width 0.12 -spacing 0.072 -pitch 0.384 -offset 4.464
add_pdn_connect -grid memory -layers {M4 M5}
add_pdn_connect -grid memory -layers {M5 M6}
