source flow/ebr_top/geometry.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# take a rectangle out of every row that it touches, keeping the row pieces on both sides
proc cut_rows_in { x1 y1 x2 y2 } {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box xMax] <= [dbu $x1] || [$box xMin] >= [dbu $x2] ||
         [$box yMax] <= [dbu $y1] || [$box yMin] >= [dbu $y2] } {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set row_x [$box xMin]
    set row_y [$box yMin]
    set row_end [$box xMax]
    odb::dbRow_destroy $row

    set left_sites [expr { ([dbu $x1] - $row_x) / $site_width }]
    if { $left_sites > 0 } {
      odb::dbRow_create $block ${name}_a $site $row_x $row_y $orient HORIZONTAL \
        $left_sites $site_width
    }
    set right_x [expr { $row_x + (([dbu $x2] - $row_x + $site_width - 1) / $site_width) * $site_width }]
    set right_sites [expr { ($row_end - $right_x) / $site_width }]
    if { $right_sites > 0 } {
      odb::dbRow_create $block ${name}_b $site $right_x $row_y $orient HORIZONTAL \
        $right_sites $site_width
    }
  }
}

# snap a coordinate down to the row and site grid of the core
proc on_grid { value pitch origin } {
  return [expr { $origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch }]
}

set core [$block getCoreArea]
set core_x [um [$core xMin]]
set core_y [um [$core yMin]]
set site [[lindex [$block getRows] 0] getSite]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

# Notch for the link deserializers, the top-right quarter of the outline. The row under it goes
# too, since its upper rail would lie on the notch's edge, where the grid draws no rail and no
# via (run 008 fed that row over its cells' own pins from the notch's corner, 64.5 mV down).
set notch [notch_box]
lassign $notch notch_x notch_y die_width die_height
odb::dbBlockage_create $block {*}[lmap v $notch { dbu $v }]
foreach layer [$tech getLayers] {
  if { [$layer getType] == "ROUTING" } {
    odb::dbObstruction_create $block $layer {*}[lmap v $notch { dbu $v }]
  }
}
cut_rows_in $notch_x [expr { $notch_y - $row_height }] $die_width $die_height

# partitions
set partitions [partition_instances]

set partition_master [[dict get $partitions 0] getMaster]
set partition_width [um [$partition_master getWidth]]
set partition_height [um [$partition_master getHeight]]

# u_part2 and u_part0 stack on the left edge, u_part1 beside u_part0, u_part3 under the notch;
# every partition faces the hub or a feed channel with its broadcast edge. u_part3 stands 3 rows
# above the halo that the rows keep from it, and its lane port buffers stand in those rows.
set edge_margin 2.0
set lane_strip 20.0
set channel 12.0
set left_x $edge_margin
set lower_y $lane_strip
set upper_y [expr { $lower_y + $partition_height + $channel }]
set middle_x [expr { $left_x + $partition_width + $channel }]
set right_x [expr { $notch_x + $edge_margin }]
set buffer_rows_y [expr { $core_y + ceil(3 + $::env(MACRO_ROWS_HALO_Y) / $row_height) * $row_height }]
set origins [dict create \
  2 [list $left_x $lower_y MY] \
  0 [list $left_x $upper_y MY] \
  1 [list $middle_x $upper_y MY] \
  3 [list $right_x $buffer_rows_y R0]]

dict for {index origin} $origins {
  lassign $origin x y orient
  set x [on_grid $x $site_width $core_x]
  set y [on_grid $y $row_height $core_y]
  set inst [dict get $partitions $index]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# muon memories stand in two pairs at the foot of the hub, each pair with its pin edges facing
# a register channel: stores 2 and 0 near the lane pins of the left column, 1 and 3 on the right
set memories [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fakeregfile_64x64" &&
       [regexp {(?:list|\[)([0-3])} [$inst getName] -> index] } {
    dict set memories $index $inst
  }
}
if { [dict size $memories] != 4 } {
  utl::error FLW 721 "expected four fakeregfile_64x64 instances, found [dict size $memories]"
}

set memory_width [um [[[dict get $memories 0] getMaster] getWidth]]
set hub_left [um [[[dict get $partitions 2] getBBox] xMax]]
set hub_right [um [[[dict get $partitions 3] getBBox] xMin]]
set hub_gap 14.0
set register_channel 12.0
set pair_width [expr { 2 * $memory_width + $register_channel }]
set left_pair [expr { $hub_left + $hub_gap }]
set right_pair [expr { $hub_right - $hub_gap - $pair_width }]
set memory_origins [dict create \
  2 [list $left_pair MY] \
  0 [list [expr { $left_pair + $memory_width + $register_channel }] R0] \
  1 [list $right_pair MY] \
  3 [list [expr { $right_pair + $memory_width + $register_channel }] R0]]

dict for {index origin} $memory_origins {
  lassign $origin x orient
  set x [on_grid $x $site_width $core_x]
  set y [on_grid $edge_margin $row_height $core_y]
  set inst [dict get $memories $index]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# the strip under u_part3 is no feed: its rows hold the lane port buffers
foreach channel_box [feed_channels] {
  if { [lindex $channel_box 1] == 0 } {
    continue
  }
  utl::info FLW 722 "feed channel [format {%.2f %.2f %.2f %.2f} {*}$channel_box]"
  cut_rows_in {*}$channel_box
}

# Right of u_part3 only group 3's muon lane registers stand, in a column beside their pins. The
# rest of that area has no rows, because the global router finds no layer over u_part3, so
# any cell placed there would wire back to the hub across the partition. The registers' memory
# side reaches the column through the band above u_part3.
set core_right [um [$core xMax]]
lassign [box_um [[dict get $partitions 3] getBBox]] part3_x1 part3_y1 part3_x2 part3_y2
set column_x1 [on_grid [expr { $part3_x2 + 1.0 }] $site_width $core_x]
set column_x2 [on_grid [expr { $column_x1 + 14.0 }] $site_width $core_x]
cut_rows_in $column_x2 $core_y $core_right $notch_y
utl::info FLW 723 [format "no rows right of u_part3: %.2f %.2f %.2f %.2f" $column_x2 $core_y \
  $core_right $notch_y]
