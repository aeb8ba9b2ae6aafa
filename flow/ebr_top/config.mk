export PLATFORM = asap7
export DESIGN_NAME = ebr_top
export DESIGN_NICKNAME = ebr_top

# partition views from its placed database, one Liberty file a corner
export PARTITION_VIEWS ?= build/ebr_partition/results/asap7/ebr_partition/base
export PARTITION_LEF = $(PARTITION_VIEWS)/ebr_partition.lef
export PARTITION_SLOW_LIB = $(PARTITION_VIEWS)/ebr_partition_slow.lib
export PARTITION_FAST_LIB = $(PARTITION_VIEWS)/ebr_partition_fast.lib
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
export ADDITIONAL_LEFS = $(PARTITION_LEF) $(MUON_RAM_LEF)
export ADDITIONAL_LIBS = $(PARTITION_SLOW_LIB) $(MUON_RAM_LIB)
export GDS_ALLOW_EMPTY = fake.*
export POST_SYNTH_TCL = flow/ebr_top/synth.tcl
export SDC_FILE = constraints/ebr_top.sdc

# repair corners; the muon memory has its typical view in both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PARTITION_SLOW_LIB) $(MUON_RAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PARTITION_FAST_LIB) $(MUON_RAM_LIB)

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
export PRE_RESIZE_TCL = flow/ebr_top/scan_enable.tcl

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = flow/ebr_top/fastroute.tcl
