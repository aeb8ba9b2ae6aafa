export PLATFORM = asap7
export DESIGN_NAME = ebr_top
export DESIGN_NICKNAME = ebr_top

# partition views from its placed database, one Liberty file a corner
export PARTITION_VIEWS ?= build/ebr_partition/results/asap7/ebr_partition/base
export PARTITION_LEF = $(PARTITION_VIEWS)/ebr_partition.lef
export PARTITION_SLOW_LIB = $(PARTITION_VIEWS)/ebr_partition_slow.lib
export PARTITION_FAST_LIB = $(PARTITION_VIEWS)/ebr_partition_fast.lib
export PARTITION_TYPICAL_LIB = $(PARTITION_VIEWS)/ebr_partition_typical.lib
export MUON_RAM_LEF = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export MUON_RAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# synthesis; the partition is a black box from its Liberty view
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = rtl/ebr_pkg.sv \
                       rtl/ebr_top.sv \
                       rtl/ebr_reset_ctrl.sv \
                       rtl/ebr_sync.sv \
                       rtl/ebr_sector_input.sv \
                       rtl/ebr_event_ctrl.sv \
                       rtl/ebr_bounds.sv \
                       rtl/ebr_region_assign.sv \
                       rtl/ebr_region_match.sv \
                       rtl/ebr_broadcast.sv \
                       rtl/ebr_muon_store.sv \
                       rtl/ebr_muon_list.sv \
                       rtl/ebr_muon_ram.sv \
                       rtl/ebr_top_counters.sv \
                       rtl/ebr_drop_counter.sv \
                       rtl/ebr_cfg_port.sv \
                       rtl/ebr_reg_block.sv
export ASAP7_USE_VT = LVT RVT
# the stock half-adder map builds the drop counters' increment as a 16-stage ripple, about 200 ps
# over the core period, so ABC maps the adders for delay instead
export ADDER_MAP_FILE =
export CORNER = WC
# The routed top's boundary skew trim needs a faster flavour than LVT for the partitions' clock
# branches, so the SLVT cells are in the database, the repair corners and the GDS, and barred
# from synthesis and repair by the don't-use list. Without them run 017 left u_part0 8.2 ps
# later than its centre (30.4 ps of boundary skew at SS).
export TRIM_FLAVOUR_LEF = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export TRIM_FLAVOUR_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
export ADDITIONAL_LEFS = $(PARTITION_LEF) $(MUON_RAM_LEF) $(TRIM_FLAVOUR_LEF)
export ADDITIONAL_LIBS = $(PARTITION_SLOW_LIB) $(MUON_RAM_LIB)
export GDS_ALLOW_EMPTY = fake.*
export ADDITIONAL_GDS = build/ebr_partition/results/asap7/ebr_partition/base/6_final.gds $(TRIM_FLAVOUR_GDS)
export POST_SYNTH_TCL = flow/ebr_top/synth.tcl
export SDC_FILE = constraints/ebr_top.sdc

# repair corners; the muon memory has its typical view in both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(subst PLACEHOLDER,SL,$(WC_NLDM_LIB_FILES_T)) \
  $(PARTITION_SLOW_LIB) $(MUON_RAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(subst PLACEHOLDER,SL,$(BC_NLDM_LIB_FILES_T)) \
  $(PARTITION_FAST_LIB) $(MUON_RAM_LIB)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(subst PLACEHOLDER,SL,$(TC_NLDM_LIB_FILES_T)) \
  $(PARTITION_TYPICAL_LIB) $(MUON_RAM_LIB)

# floorplan
export DIE_AREA = 0 0 534.6 267.3
export CORE_AREA = 1.08 1.08 533.52 266.22
export MACRO_PLACEMENT_TCL = flow/ebr_top/floorplan.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = flow/ebr_top/pdn.tcl
export POST_PDN_TCL = flow/ebr_top/pdn_trim.tcl

# placement
export PLACE_DENSITY = 0.45
export PRE_GLOBAL_PLACE_TCL = flow/ebr_top/place.tcl
export POST_GLOBAL_PLACE_TCL = flow/ebr_top/global_place.tcl
export PRE_RESIZE_TCL = flow/lib/scan_enable.tcl

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = flow/ebr_top/fastroute.tcl

# scan chains are stitched after global placement, through the partitions' own chains
export PARTITION_SCAN_REPORT ?= build/ebr_partition/reports/asap7/ebr_partition/base/3_scan_chains.txt

# clock tree; the partitions hang on the tree with the insertion that their views give, and the
# muon memories join the register tree after it is built
export LAYER_PARASITICS_FILE = flow/ebr_partition/wire_rc.tcl
# Each partition clock pin gets a leaf buffer of its own, placed near it: in clusters of two,
# one buffer drove two partitions 100 um away, with a 288 ps edge at u_part0's pin at SS.
# The tree builder's dummy loads slowed branches that only routing shows late: one (clkload8)
# sat on the branch to group 3's muon lane registers, 55.8 ps after the port mean in run 010.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L \
  -macro_clustering_max_diameter 10 -macro_clustering_size 1 -dont_use_dummy_load
export PRE_CTS_TCL = flow/ebr_top/clock_tree.tcl

# timing is repaired after the tree in the hook, with the constraints read again
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/ebr_top/cts_repair.tcl
export TOP_SDC = constraints/ebr_top.sdc
export HOLD_SLACK_MARGIN = 10
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# nets across u_part3 get a repeater in the band above it
export PRE_GLOBAL_ROUTE_TCL = flow/ebr_top/band_repeaters.tcl

# buffers from repair at global route and fill need their supplies
export POST_GLOBAL_ROUTE_TCL = flow/ebr_top/global_route.tcl

export POST_FILLCELL_TCL = flow/ebr_partition/fill.tcl

# Slew repair on the routed top where its extracted wires leave a data pin within 10 ps of the
# 320 ps limit at SS, by the driver's flavour, ahead of the final report
export PRE_FINAL_REPORT_TCL = flow/ebr_top/final_eco.tcl

# project files by the step that reads them first; the partition's views, scan chains and
# layout count by their content like the rest
stamp_files.1_1_yosys_canonicalize = $(VERILOG_FILES) $(SDC_FILE) $(PARTITION_LEF) $(PARTITION_SLOW_LIB) \
  $(PARTITION_FAST_LIB) $(PARTITION_TYPICAL_LIB)
stamp_files.1_synth = flow/ebr_top/synth.tcl flow/lib/scan.tcl flow/ebr_partition/wire_rc.tcl
stamp_files.2_1_floorplan = flow/ebr_top/floorplan.tcl flow/ebr_top/pins.tcl flow/ebr_top/geometry.tcl \
  flow/ebr_top/fastroute.tcl flow/ebr_top/pdn.tcl flow/ebr_top/pdn_trim.tcl
stamp_files.3_3_place_gp = flow/ebr_top/place.tcl flow/ebr_top/feed_repeaters.tcl flow/lib/scan_enable.tcl flow/ebr_top/lane_registers.tcl \
  flow/ebr_top/global_place.tcl flow/ebr_top/scan_chains.tcl flow/lib/scan_chains.tcl $(PARTITION_SCAN_REPORT)
stamp_files.4_1_cts = flow/ebr_top/clock_tree.tcl flow/ebr_top/cts_repair.tcl flow/lib/clock_tree.tcl \
  flow/ebr_top/partition_clocks.tcl $(PARTITION_VIEWS)/ebr_partition_slow_insertion.txt
stamp_files.5_1_grt = flow/ebr_top/band_repeaters.tcl flow/ebr_top/global_route.tcl
stamp_files.5_3_fillcell = flow/ebr_partition/fill.tcl
stamp_files.6_1_fill = flow/ebr_top/final_eco.tcl flow/lib/flavour_eco.tcl flow/ebr_top/slew_eco.tcl \
  flow/ebr_top/clock_trim.tcl flow/ebr_top/partition_clocks.tcl $(PARTITION_VIEWS)/ebr_partition_slow_insertion.txt
stamp_files.6_1_merged = $(ADDITIONAL_GDS)
include flow/lib/stamps.mk
