# The tree builder would give the banks a tree of their own and clock them
# well before the registers around them. Their clock pins leave the clock net
# here and join the register tree once it is built.
set ::bank_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] ne "fakeregfile_128x64" } {
    continue
  }
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    lappend ::bank_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::info FLW 770 "[llength $::bank_clock_pins] bank clock pins taken off the clock net"
