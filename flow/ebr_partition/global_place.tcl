# the pin registers were locked only for global placement
release_pin_registers $::pin_register_names

# Free rows beside each bank arbiter for the arbitration change: a placement
# blockage 4 rows high over the arbiter's own span, at least 5.4 um wide, just
# above its cells. Detailed placement clears it, and the change removes it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set core [$block getCoreArea]
set free_width [expr { 100 * $site_width }]
set free_rows 4

set arbiters [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^(.*u_arbiter)/} [$inst getName] -> arbiter] } {
    dict lappend arbiters $arbiter [$inst getBBox]
  }
}
if { [dict size $arbiters] != 6 } {
  utl::error FLW 740 "found [dict size $arbiters] bank arbiters, expected 6"
}

set taps {}
foreach inst [$block getInsts] {
  if { [$inst isFixed] && ![[$inst getMaster] isBlock] } {
    lappend taps $inst
  }
}

dict for {arbiter boxes} $arbiters {
  set left [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
  set right [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
  set top [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]

  set middle [expr { ($left + $right) / 2 }]
  set width [expr { max($right - $left, $free_width) }]
  set left [expr { $middle - $width / 2 }]
  set left [expr { $left - ($left - [$core xMin]) % $site_width }]
  set right [expr { $left + $width + $site_width - 1 }]
  set right [expr { $right - ($right - [$core xMin]) % $site_width }]
  set bottom [expr { $top + $row_height - 1 }]
  set bottom [expr { $bottom - ($bottom - [$core yMin]) % $row_height }]
  set top [expr { $bottom + $free_rows * $row_height }]

  # step right past any tap cell in the way
  set moved 1
  while { $moved } {
    set moved 0
    foreach fixed $taps {
      set box [$fixed getBBox]
      if { [$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top } {
        set shift [expr { [$box xMax] - $left }]
        set shift [expr { $shift + ($site_width - $shift % $site_width) % $site_width }]
        set left [expr { $left + $shift }]
        set right [expr { $right + $shift }]
        set moved 1
      }
    }
  }

  odb::dbBlockage_create $block $left $bottom $right $top
  utl::info FLW 741 [format "free rows beside %s: %.3f %.3f to %.3f %.3f um" $arbiter \
    [expr { double($left) / $dbu }] [expr { double($bottom) / $dbu }] \
    [expr { double($right) / $dbu }] [expr { double($top) / $dbu }]]
}

# detailed placement takes the density limit in the channels for a full
# blockage, so it ends with global placement
foreach blockage [$block getBlockages] {
  if { [$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100 } {
    odb::dbBlockage_destroy $blockage
  }
}

# scan chains by location, in place of the shared scan input ties
source flow/lib/scan_chains.tcl
stitch_scan_chains $::env(SCAN_CHAINS) 2.16 $::env(REPORTS_DIR)/3_scan_chains.txt

# Lane drivers sized for the top's wire. Each lane pin drives the top's first
# leg, up to 100 um and 27.8 fF round u_part2 in run 013, and the port buffer
# that port buffering puts there (BUFx2) took 431 ps from the clock pin with a
# 226 ps edge at that load. Every lane port buffer is made a BUFx6f here; the
# constraints give the lane pins that load, so repair and sign-off see it.
set lane_driver [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set lane_drivers 0
foreach bterm [$block getBTerms] {
  if { ![string match lane_* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT" } {
    continue
  }
  set driver [[$bterm getNet] getFirstOutput]
  if { $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
    utl::error FLW 821 "lane pin [$bterm getName] has no port buffer"
  }
  [$driver getInst] swapMaster $lane_driver
  incr lane_drivers
}
if { $lane_drivers != 197 } {
  utl::error FLW 822 "$lane_drivers lane port buffers, expected 197"
}
utl::info FLW 823 "$lane_drivers lane port buffers made [$lane_driver getName]"
