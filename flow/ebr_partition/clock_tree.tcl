source flow/lib/clock_tree.tcl

set ::bank_clock_pins [take_macro_clock_pins fakeregfile_128x64]

# Each FIFO entry's 65 registers get one BUFx16f at their centre, with their clock gate
# beside it, and the tree builder leaves these nets alone. Its own H-tree gave each entry
# nine BUFx12 (1,080 of the partition's 1,394 clock buffers, 252 um2 in run 017) and
# clocked the entries 20 ps after the ungated registers. The gates themselves stay
# sinks of the tree, which balances them against the registers.
proc drive_entry_clocks { buffer_name } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_name]
  set nets {}
  foreach gate [$block getInsts] {
    if { ![string match ICG* [[$gate getMaster] getName]] || ![string match *g_entry* [$gate getName]] } {
      continue
    }
    set gated [[$gate findITerm GCLK] getNet]
    set sinks {}
    set sum_x 0
    set sum_y 0
    foreach iterm [$gated getITerms] {
      if { [$iterm isInputSignal] } {
        lappend sinks $iterm
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
    }

    set index [llength $nets]
    set buffer [odb::dbInst_create $block $master "entry_clock_driver_$index"]
    set driven [odb::dbNet_create $block "entry_clock_$index"]
    $driven setSigType CLOCK
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $driven
    }
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $driven

    set x [expr { $sum_x / [llength $sinks] }]
    set y [expr { $sum_y / [llength $sinks] }]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $gate setLocation [expr { $x - [[$gate getMaster] getWidth] }] $y
    lappend nets "entry_clock_$index"
  }
  utl::info FLW 775 "[llength $nets] entry clock drivers ($buffer_name)"
  return $nets
}

set_cts_config -skip_nets [drive_entry_clocks BUFx16f_ASAP7_75t_L]
