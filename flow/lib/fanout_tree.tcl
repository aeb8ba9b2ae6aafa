# Groups of at most $limit items, by halving the longer side of their bounding box at the
# median. Each item is {x y payload}.
proc split_by_location { items limit } {
  if { [llength $items] <= $limit } {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set sorted [lsort -integer -index [expr { $width >= $height ? 0 : 1 }] $items]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [split_by_location [lrange $sorted 0 [expr { $half - 1 }]] $limit] \
                 [split_by_location [lrange $sorted $half end] $limit]]
}

# A buffer tree planned by location for a net with thousands of loads, in place of the one
# that repair_design grows by fanout and slew. levels lists {limit master} from the loads
# up: each level groups the pins below it, and a buffer of that master at the group's centre
# drives each group. The net's driver then drives the top level.
proc plan_fanout_tree { net_name prefix levels } {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set pins {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] found x y
      lappend pins [list [expr { int($x) }] [expr { int($y) }] $iterm]
    }
  }
  set total 0
  set level 0
  foreach spec $levels {
    lassign $spec limit master_name
    set master [[ord::get_db] findMaster $master_name]
    set inputs {}
    set index 0
    foreach group [split_by_location $pins $limit] {
      # a net and a cell of one name make the netlist unreadable
      set name "${prefix}_${level}_$index"
      set buffer [odb::dbInst_create $block $master "${name}_buffer"]
      set driven [odb::dbNet_create $block $name]
      set sum_x 0
      set sum_y 0
      foreach item $group {
        lassign $item x y iterm
        $iterm disconnect
        $iterm connect $driven
        incr sum_x $x
        incr sum_y $y
      }
      [$buffer findITerm Y] connect $driven
      set x [expr { $sum_x / [llength $group] }]
      set y [expr { $sum_y / [llength $group] }]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set input [$buffer findITerm A]
      $input connect $net
      lappend inputs [list $x $y $input]
      incr index
    }
    utl::info FLW 780 "$net_name level $level: $index $master_name for [llength $pins] loads"
    incr total $index
    set pins $inputs
    incr level
  }
  return $total
}
