source flow/lib/pins.tcl

# left edge, from the bottom: register bus, clock reset and test, broadcast
set register_bus [concat [bus_bits reg_addr 0 4] reg_read reg_snapshot [bus_bits reg_rdata 0 15]]
place_pins_along $register_bus left M4 1.5 9.5

set clock_reset_test [concat [bus_bits scan_in 0 7] rst_n clk_core scan_en [bus_bits scan_out 0 7]]
place_pins_along $clock_reset_test left M4 11.0 17.5

# each sector's region bits beside its object
set broadcast {}
for { set sector 0 } { $sector < 6 } { incr sector } {
  lappend broadcast "brd_region\[[expr { 2 * $sector }]\]" "brd_region\[[expr { 2 * $sector + 1 }]\]"
  lappend broadcast {*}[bus_bits brd_data [expr { 64 * $sector }] [expr { 64 * $sector + 63 }]]
}
lappend broadcast brd_event
place_pins_along $broadcast left M4 19.5 103.0

# bottom edge, the three lanes bit by bit under the compaction network
set lanes [concat lane_start lane_select [bus_bits lane_valid 0 2]]
for { set bit 0 } { $bit < 64 } { incr bit } {
  lappend lanes "lane_data\[$bit\]" "lane_data\[[expr { 64 + $bit }]\]" "lane_data\[[expr { 128 + $bit }]\]"
}
place_pins_along $lanes bottom M5 25.0 80.0

foreach bterm [[ord::get_db_block] getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0 } {
    utl::error FLW 721 "port [$bterm getName] has no place on the edges"
  }
}
