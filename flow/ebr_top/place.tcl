source flow/ebr_top/geometry.tcl
source flow/lib/scan_enable.tcl
source flow/ebr_top/lane_registers.tcl

# lanes from the partitions reach their pins over top wire alone, so those nets get no port
# buffers or repeaters; the strip under u_part3 has no rows for them anyway
set block [ord::get_db_block]
set held 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || ![regexp {^lane[0-3]_} [$bterm getName]] } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { [[$iterm getInst] getMaster] != "NULL" && [[[$iterm getInst] getMaster] getName] == "ebr_partition" } {
      $net setDoNotTouch 1
      incr held
    }
  }
}
utl::info FLW 750 "$held lane nets held as top wire"
