# The tree builder would put the muon memories on the partitions' macro tree and clock them well
# before the registers around them. Their clock pins leave the clock nets here and join the
# register tree once it is built.
set ::memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] ne "fakeregfile_64x64" } {
    continue
  }
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    lappend ::memory_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::info FLW 728 "[llength $::memory_clock_pins] muon memory clock pins taken off the clock net"
