source flow/lib/clock_tree.tcl

set ::bank_clock_pins [take_macro_clock_pins fakeregfile_128x64]
