source flow/ebr_top/geometry.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps over the L; the notch stays obstructed on every layer
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}

# partitions: their M6 supply pins are joined from the top's M7 straps
define_pdn_grid -name partition -macro -cells ebr_partition -voltage_domains CORE \
  -grid_over_pg_pins
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}

# muon memories: M4 supply pins under the M5 straps
define_pdn_grid -name memory -macro -cells fakeregfile_64x64 -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid memory -layers {M4 M5}
