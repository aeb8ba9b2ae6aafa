TOP_NUM_CORES = 6
TOP_REPORTS = build/ebr_top/reports/asap7/ebr_top/base

# the platform sets its own DONT_USE_CELLS, so the full list goes on the command line
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_SL

TOP_FLOW = $(ORFS_MAKE) \
	DESIGN_CONFIG=flow/ebr_top/config.mk \
	WORK_HOME=build/ebr_top \
	NUM_CORES=$(TOP_NUM_CORES) \
	DONT_USE_CELLS='$(TOP_DONT_USE)' \
	$(call stamped_files,build/ebr_top)

.PHONY: top-synth top-floorplan top-place top-place-route

top-synth:
	$(TOP_FLOW) synth

top-floorplan:
	$(TOP_FLOW) floorplan

top-place:
	$(TOP_FLOW) place

# global route and congestion of the placed top, with pictures, ahead of the clock tree
top-place-route: top-place
	QT_QPA_PLATFORM=offscreen $(TOP_FLOW) run RUN_SCRIPT=flow/ebr_top/place_route.tcl \
		RUN_LOG_NAME_STEM=3_6_place_route

.PHONY: top-cts top-grt top-route top-final

top-cts: top-place
	$(TOP_FLOW) cts

# global route and its congestion map
top-grt: top-cts
	QT_QPA_PLATFORM=offscreen $(TOP_FLOW) grt
	$(PYTHON_EXE) flow/ebr_partition/congestion.py $(TOP_REPORTS)/5_1_congestion.csv \
		$(TOP_REPORTS)/5_1_congestion.png

top-route: top-grt
	$(TOP_FLOW) route

top-final: top-route
	$(TOP_FLOW) finish

# feed points of the top's grid for the drop check, written into the sign-off configuration
.PHONY: top-power-sources
top-power-sources: top-floorplan
	$(TOP_FLOW) run RUN_SCRIPT=flow/ebr_top/power_sources.tcl RUN_LOG_NAME_STEM=2_power_sources \
		POWER_SOURCES=$(CURDIR)/signoff/ebr_top.power.toml
