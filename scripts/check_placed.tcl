# placed level: legal cells and macros, and every supply pin on a connected grid
read_db $::env(IN_DB)
set block [ord::get_db_block]

check_placement -verbose

set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $loose] > 0} {
  error "[llength $loose] supply pins on no net, first [lrange $loose 0 4]"
}

foreach net {VDD VSS} {
  check_power_grid -net $net
}
puts "PLACED PASS: legal placement, every supply pin connected, VDD and VSS grids whole"
