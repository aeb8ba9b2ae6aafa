export PLATFORM = asap7
export DESIGN_NAME = ebr_partition
export DESIGN_NICKNAME = ebr_partition

# synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = rtl/ebr_pkg.sv \
                       rtl/ebr_partition.sv \
                       rtl/ebr_sector_fifo.sv \
                       rtl/ebr_clock_gate.sv \
                       rtl/ebr_bank.sv \
                       rtl/ebr_bank_arbiter.sv \
                       rtl/ebr_bank_ram.sv \
                       rtl/ebr_readout.sv \
                       rtl/ebr_merge.sv \
                       rtl/ebr_part_regs.sv \
                       rtl/ebr_drop_counter.sv
export SDC_FILE = constraints/ebr_partition.sdc

# only the bank arbiters keep their hierarchy, for the arbitration change
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000000
export SYNTH_CANONICALIZE_TCL = flow/ebr_partition/synth_keep.tcl

# flops and clock buffers take the first flavor, SLVT is left to later repair
export ASAP7_USE_VT = LVT RVT
export CORNER = WC

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

export POST_SYNTH_TCL = flow/ebr_partition/synth.tcl

# repair corners, the macro has its typical view in both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
# The core takes the synthesized cells and banks (6,787 um2) at 52%. Its height
# is 412 rows, since a bank flush with the top edge needs its bottom on a row
# and its pins on M4 tracks, which repeat every 8 rows, and only a height of
# 4 rows more than a multiple of 8 leaves its top edge within 0.2 um of the
# core's. Its width is 2173 sites, the bank row (95.25 um) and a strip of
# 22.09 um on the left. The margin of 3 sites and a row keeps the edge rails
# inside the die.
export DIE_AREA = 0 0 117.666 111.78
export CORE_AREA = 0.162 0.27 117.504 111.51
export MACRO_PLACEMENT_TCL = flow/ebr_partition/floorplan.tcl

# pins are placed with the floorplan, which skips the flow's own pin placement
export FOOTPRINT_TCL = flow/ebr_partition/pins.tcl

# rows keep 9 sites (0.486 um) from the pin edges, which leaves 14 um rows
# with taps in the 15.02 um channels, and 2 rows below the banks
export MACRO_ROWS_HALO_X = 0.486
export MACRO_ROWS_HALO_Y = 0.54

export PDN_TCL = flow/ebr_partition/pdn.tcl
export MAX_ROUTING_LAYER = M6

# placement
export PRE_GLOBAL_PLACE_TCL = flow/ebr_partition/pin_registers.tcl
export POST_GLOBAL_PLACE_TCL = flow/ebr_partition/global_place.tcl
export POST_DETAIL_PLACE_TCL = flow/ebr_partition/detail_place.tcl

# scan chains, stitched by location after global placement
export SCAN_CHAINS = 8

# clock tree
export LAYER_PARASITICS_FILE = flow/ebr_partition/wire_rc.tcl
# The tree builder's dummy loads, about 1,000 inverters and 80 um2 (0.6% of the
# core), balanced the tree by 3 ps at SS and nothing at FF; they are left out.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L \
  -dont_use_dummy_load
export PRE_CTS_TCL = flow/ebr_partition/clock_tree.tcl

# Timing is repaired after the tree in the hook, with the constraints read
# again so that the port budgets follow the tree. The flow unsets SDC_FILE
# by then, so the hook takes the path under its own name. Hold keeps 6 ps
# more, since flat timing read scan hops inside a partition 4.1 ps worse than
# the partition alone (run 008).
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/ebr_partition/cts_repair.tcl
export PARTITION_SDC = constraints/ebr_partition.sdc
export HOLD_SLACK_MARGIN = 6

# Electrical repair keeps a fifth of the slew and capacitance limits in hand,
# since routed wires came out slower than the estimates (run 005: 69 slew
# misses at SS after repair had met them all).
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# routing
export POST_GLOBAL_ROUTE_TCL = flow/ebr_partition/global_route.tcl
export POST_FILLCELL_TCL = flow/ebr_partition/fill.tcl

# Hold repair on the routed partition where its extracted wires leave an endpoint under 2 ps
# of hold slack at FF, by the launching register's flavour, ahead of the final report
export PRE_FINAL_REPORT_TCL = flow/ebr_partition/final_eco.tcl

# project files by the step that reads them first
stamp_files.1_1_yosys_canonicalize = $(VERILOG_FILES) $(SDC_FILE) flow/ebr_partition/synth_keep.tcl
stamp_files.1_synth = flow/ebr_partition/synth.tcl flow/lib/scan.tcl flow/ebr_partition/wire_rc.tcl
stamp_files.2_1_floorplan = flow/ebr_partition/pins.tcl flow/lib/pins.tcl flow/ebr_partition/floorplan.tcl \
  flow/ebr_partition/pdn.tcl
stamp_files.3_3_place_gp = flow/ebr_partition/pin_registers.tcl flow/lib/pin_registers.tcl \
  flow/ebr_partition/global_place.tcl flow/lib/scan_chains.tcl
stamp_files.3_5_place_dp = flow/ebr_partition/detail_place.tcl
stamp_files.4_1_cts = flow/ebr_partition/clock_tree.tcl flow/ebr_partition/cts_repair.tcl flow/lib/clock_tree.tcl \
  flow/lib/fanout_tree.tcl
stamp_files.5_1_grt = flow/ebr_partition/global_route.tcl
stamp_files.5_3_fillcell = flow/ebr_partition/fill.tcl
stamp_files.6_1_fill = flow/ebr_partition/final_eco.tcl flow/lib/flavour_eco.tcl flow/ebr_partition/timing_eco.tcl
include flow/lib/stamps.mk
