source flow/lib/clock_tree.tcl

# the muon memories would otherwise hang on the partitions' macro tree
set ::memory_clock_pins [take_macro_clock_pins fakeregfile_64x64]
