# odb refuses swapMaster between masters of different pin counts, so each
# DFFHQN flop is destroyed and created again as the SDFH flop of the same drive
# and flavor, under its own name and on its own D, CLK and QN nets
proc swap_scan_flops { scan_enable tie_low_cell } {
  set db [ord::get_db]
  set block [ord::get_db_block]

  set enable_net [$block findNet $scan_enable]
  if { $enable_net == "NULL" } {
    utl::error FLW 710 "swap_scan_flops: no net $scan_enable"
  }

  set flops [dict create]
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if { ![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavor] } {
      continue
    }
    set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_${flavor}]
    if { $scan_master == "NULL" } {
      utl::error FLW 711 "swap_scan_flops: no scan flop for $master_name"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if { $net != "NULL" } {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $enable_net
    dict lappend flops [[dict get $nets CLK] getName] [list $name $flop]
  }

  # Scan inputs stay tied low until the chains are stitched, one tie for the
  # flops of a clock gate or for up to 72 flops in name order on a free clock.
  lassign $tie_low_cell tie_master_name tie_pin_name
  set tie_master [$db findMaster $tie_master_name]
  set ties 0
  dict for {clock members} $flops {
    set index 0
    foreach member [lsort -index 0 $members] {
      if { $index % 72 == 0 } {
        set tie [odb::dbInst_create $block $tie_master scan_in_tie_$ties]
        set tie_net [odb::dbNet_create $block scan_in_low_$ties]
        [$tie findITerm $tie_pin_name] connect $tie_net
        incr ties
      }
      [[lindex $member 1] findITerm SI] connect $tie_net
      incr index
    }
  }

  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if { [regexp {^(DFF|SDFL|DHL|DLL)} $master_name] } {
      utl::warn FLW 712 "swap_scan_flops: [$inst getName] ($master_name) has no scan"
    }
  }

  set swapped [tcl::mathop::+ {*}[lmap members [dict values $flops] { llength $members }]]
  utl::info FLW 713 "swap_scan_flops: $swapped scan flops, $ties scan input ties"
  return $swapped
}
