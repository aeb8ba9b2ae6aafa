# a damaged copy: the first cells in name order that are not fill, taps or macros move right by one site
read_db $::env(INSTANCES_DB)
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] eq "CORE" && ![$master isFiller] } {
    lappend cells $inst
  }
}
foreach inst [lrange [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $cells] 0 $::env(MOVED)-1] {
  lassign [$inst getLocation] x y
  $inst setLocation [expr { $x + $site_width }] $y
}
write_db $::env(INSTANCES_OUT)
