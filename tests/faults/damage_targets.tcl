read_db $::env(IN_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# partition: a third of the cells turned to their SLVT twins
if {$::env(DAMAGE) eq "slvt"} {
  read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  set db [ord::get_db]
  set turned 0
  set index 0
  foreach inst [$block getInsts] {
    if {![regexp {^(.*_ASAP7_75t_)[LR]$} [[$inst getMaster] getName] -> base]} continue
    if {[incr index] % 3} continue
    set twin [$db findMaster ${base}SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} { incr turned }
  }
  puts "turned $turned cells to SLVT"
}

# top: u_part1 moved 3 um right, one lane pin on the left edge and the core cut by a tenth
if {$::env(DAMAGE) eq "floorplan"} {
  set part [$block findInst u_part1]
  lassign [$part getLocation] x y
  $part setPlacementStatus PLACED
  $part setLocation [expr {$x + 3 * $micron}] $y
  puts "moved u_part1 3 um right"

  foreach bterm [$block getBTerms] {
    if {[string match lane* [$bterm getName]]} {
      set die [$block getDieArea]
      place_pin -pin_name [$bterm getName] -layer M4 -location [list 1.0 [expr {[$die yMax] / double($micron) / 2}]] \
        -pin_size {0.192 0.024} -force_to_die_boundary
      puts "moved [$bterm getName] to the left edge"
      break
    }
  }

  set core [$block getCoreArea]
  $block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] - [$core dy] / 10}]]
  puts "core top lowered by a tenth"
}

write_db $::env(OUT_DB)
