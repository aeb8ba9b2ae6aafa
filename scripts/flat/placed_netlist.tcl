read_db $::env(IN_DB)

# tap, fill and decap cells have no Liberty view and would stop the link
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical [$master getName] }
  }
}

write_verilog -remove_cells $physical $::env(OUT_NETLIST)
