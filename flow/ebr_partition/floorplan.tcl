# The banks stand in a row along the top edge, in three groups. Group k holds
# bank (k,0) in MY (FN) and bank (k,1) in R0 (N), with their pin edges facing
# a shared channel, and the groups stand back to back. Positions are counted
# in sites: the channel is 433 sites (15.02 um between pin edges) and a group
# 588, which leaves 0.01 um between groups, since a bank is 154.8 sites wide.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set channel_sites 433
set group_sites 588

set banks [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "fakeregfile_128x64" } {
    continue
  }
  if { ![regexp {g_pair\\?\[(\d)\\?\]\.g_local\\?\[(\d)\\?\]} [$inst getName] -> pair local] } {
    utl::error FLW 730 "bank macro [$inst getName] has no pair and local region in its name"
  }
  dict set banks $pair $local $inst
}

set macro [[dict get $banks 0 0] getMaster]
set macro_width [$macro getWidth]
set macro_height [$macro getHeight]

# the last bank's back edge within a site of the right edge of the core
set bank_row_width [expr { (2 * $group_sites + $channel_sites) * $site_width + $macro_width }]
set first_sites [expr { ([$core xMax] - [$core xMin] - $bank_row_width) / $site_width }]
set first_x [expr { [$core xMin] + $first_sites * $site_width }]

# a bank is 124.4 rows high, so with its bottom edge on a row and its pins on
# M4 tracks (every 8 rows, 2.16 um from the die origin) its top edge stands
# 0.15 um below the core's, with no row above it
set track_rows [expr { 8 * $row_height }]
set bank_y [expr { ([$core yMax] - $macro_height) / $track_rows * $track_rows }]

dict for {pair locals} $banks {
  set group_x [expr { $first_x + $pair * $group_sites * $site_width }]
  dict for {local inst} $locals {
    if { $local == 0 } {
      set x $group_x
      set orientation MY
    } else {
      set x [expr { $group_x + $channel_sites * $site_width }]
      set orientation R0
    }
    place_macro -macro_name [$inst getName] \
      -location [list [expr { double($x) / $dbu }] [expr { double($bank_y) / $dbu }]] \
      -orientation $orientation
    $inst setPlacementStatus FIRM
  }
}


# Placement keeps to 40% density in the channels, so that the hold buffers at
# the bank pins (about five on each input) find room there after the tree.
dict for {pair locals} $banks {
  set channel_left [expr { $first_x + $pair * $group_sites * $site_width + $macro_width }]
  set channel_right [expr { $channel_left - $macro_width + $channel_sites * $site_width }]
  create_blockage -max_density 40 -region [list \
    [expr { double($channel_left) / $dbu }] [expr { double($bank_y) / $dbu }] \
    [expr { double($channel_right) / $dbu }] [expr { double([$core yMax]) / $dbu }]]
}
