source flow/lib/clock_tree.tcl

set ::bank_clock_pins [take_macro_clock_pins fakeregfile_128x64]

# Each FIFO entry's 65 registers are split by location into four groups of at most 17, each
# clocked by a BUFx4f at its centre, and the entry's clock gate, made an ICGx4, stands at the
# centre of them all. The tree builder leaves the gate's net and the four leaves alone and
# balances the gates against the ungated registers. Its own H-tree gave each entry nine BUFx12
# (1,080 of the partition's 1,394 clock buffers, 252 um2 in run 017). One BUFx16f for all 65
# registers (run 018) left leaves up to 53 um long, routed on M2 and M3, with clock edges of
# 159 ps at TT. An ICGx1 took 80 to 97 ps to drive the four leaves at SS, and the tree builder
# held every register 50 ps later to match.
source flow/lib/fanout_tree.tcl

proc drive_entry_clocks { limit buffer_name gate_name } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_name]
  set gate_master [[ord::get_db] findMaster $gate_name]
  set nets {}
  set entry 0
  foreach gate [$block getInsts] {
    if { ![string match ICG* [[$gate getMaster] getName]] || ![string match *g_entry* [$gate getName]] } {
      continue
    }
    set gated [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
      if { [$iterm isInputSignal] } {
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks [list $x $y $iterm]
      }
    }

    set sum_x 0
    set sum_y 0
    set group_index 0
    foreach group [split_by_location $sinks $limit] {
      set name "entry_clock_${entry}_$group_index"
      set buffer [odb::dbInst_create $block $master "${name}_buffer"]
      set driven [odb::dbNet_create $block $name]
      $driven setSigType CLOCK
      set group_x 0
      set group_y 0
      foreach item $group {
        lassign $item x y iterm
        $iterm disconnect
        $iterm connect $driven
        incr group_x $x
        incr group_y $y
      }
      [$buffer findITerm A] connect $gated
      [$buffer findITerm Y] connect $driven
      set x [expr { $group_x / [llength $group] }]
      set y [expr { $group_y / [llength $group] }]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr sum_x $x
      incr sum_y $y
      lappend nets $name
      incr group_index
    }
    $gate swapMaster $gate_master
    $gate setLocation [expr { $sum_x / $group_index }] [expr { $sum_y / $group_index }]
    # the tree builder matched no escaped hierarchical name given to skip
    $gated rename "entry_gate_$entry"
    lappend nets "entry_gate_$entry"
    incr entry
  }
  utl::info FLW 775 "$entry entry clock gates ($gate_name), [expr { [llength $nets] - $entry }] leaves of at most $limit registers ($buffer_name)"
  return $nets
}

set_cts_config -skip_nets [drive_entry_clocks 17 BUFx4f_ASAP7_75t_L ICGx4_ASAP7_75t_R]
