FLOW_HOME ?= /opt/orfs/flow
PARTITION_CORES = 8
PYTHON_EXE ?= python3

# the platform sets its own DONT_USE_CELLS, so the full list goes on the command line
PARTITION_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

PARTITION_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/ebr_partition/config.mk \
	WORK_HOME=build/ebr_partition \
	NUM_CORES=$(PARTITION_CORES) \
	DONT_USE_CELLS='$(PARTITION_DONT_USE)'

PARTITION_REPORTS = build/ebr_partition/reports/asap7/ebr_partition/base
PARTITION_FINAL = build/ebr_partition/results/asap7/ebr_partition/base/6_final.odb

.PHONY: partition-synth partition-floorplan partition-global-place partition-place partition-place-report \
	partition-cts partition-grt partition-route partition-final partition-eco partition-views \
	partition-placed-views

partition-synth:
	$(PARTITION_FLOW) synth

partition-floorplan:
	$(PARTITION_FLOW) floorplan

partition-global-place:
	$(PARTITION_FLOW) 3_3_place_gp

partition-place:
	$(PARTITION_FLOW) place

# timing, area and cell counts of the placed partition, and its picture
partition-place-report: partition-place
	$(PARTITION_FLOW) run RUN_SCRIPT=flow/ebr_partition/report_place.tcl RUN_LOG_NAME_STEM=3_report_place
	$(PYTHON_EXE) flow/ebr_partition/picture.py \
		build/ebr_partition/reports/asap7/ebr_partition/base/3_place_shapes.tsv \
		build/ebr_partition/reports/asap7/ebr_partition/base/3_place.png

partition-cts: partition-place
	$(PARTITION_FLOW) cts

# global route and its congestion map
partition-grt: partition-cts
	$(PARTITION_FLOW) grt
	$(PYTHON_EXE) flow/ebr_partition/congestion.py $(PARTITION_REPORTS)/5_1_congestion.csv \
		$(PARTITION_REPORTS)/5_1_congestion.png

partition-route: partition-grt
	$(PARTITION_FLOW) route

# GDS, and timing of the extracted layout at both corners
partition-final: partition-route
	$(PARTITION_FLOW) finish
	$(PARTITION_FLOW) run RUN_SCRIPT=flow/ebr_partition/report_final.tcl RUN_LOG_NAME_STEM=6_report_corners

$(PARTITION_FINAL):
	$(MAKE) --no-print-directory partition-final

# Slew and IR drop repair on the routed partition. The signed-off database and
# its extraction are kept under their own names once, and every ECO run starts
# from them. The ECO writes 6_1_fill.odb, from which the flow's final report
# writes 6_final.odb, .def and .spef, and the GDS is merged again.
PARTITION_RESULTS = build/ebr_partition/results/asap7/ebr_partition/base
PARTITION_BEFORE_ECO = $(PARTITION_RESULTS)/6_final_before_eco.odb

$(PARTITION_BEFORE_ECO): | $(PARTITION_FINAL)
	cp $(PARTITION_RESULTS)/6_final.spef $(PARTITION_RESULTS)/6_final_before_eco.spef
	cp $(PARTITION_FINAL) $@

partition-eco: $(PARTITION_BEFORE_ECO)
	$(PARTITION_FLOW) run RUN_SCRIPT=flow/ebr_partition/eco_route.tcl RUN_LOG_NAME_STEM=6_eco_route
	$(PARTITION_FLOW) do-6_report do-gds
	$(PARTITION_FLOW) run RUN_SCRIPT=flow/ebr_partition/report_final.tcl RUN_LOG_NAME_STEM=6_report_corners

# Abstract and Liberty views of the routed partition for the top, one corner a
# session. They follow the final database file, since the flow's finish step
# streams the GDS again on every call.
partition-views: $(PARTITION_FINAL)
	$(PARTITION_FLOW) run RUN_SCRIPT=flow/ebr_partition/views.tcl RUN_LOG_NAME_STEM=6_views_slow CORNERS=slow
	$(PARTITION_FLOW) run RUN_SCRIPT=flow/ebr_partition/views.tcl RUN_LOG_NAME_STEM=6_views_fast CORNERS=fast
	$(PARTITION_FLOW) run RUN_SCRIPT=flow/ebr_partition/views.tcl RUN_LOG_NAME_STEM=6_views_typical CORNERS=typical

# early views of the placed partition, for the top's synthesis and early sign-off in CI
PLACED_VIEWS = build/ebr_partition/placed_views

partition-placed-views: partition-place
	$(PARTITION_FLOW) run RUN_SCRIPT=flow/ebr_partition/views.tcl RUN_LOG_NAME_STEM=3_views_slow CORNERS=slow VIEWS_STAGE=3_place VIEWS_DIR=$(PLACED_VIEWS)
	$(PARTITION_FLOW) run RUN_SCRIPT=flow/ebr_partition/views.tcl RUN_LOG_NAME_STEM=3_views_fast CORNERS=fast VIEWS_STAGE=3_place VIEWS_DIR=$(PLACED_VIEWS)
	$(PARTITION_FLOW) run RUN_SCRIPT=flow/ebr_partition/views.tcl RUN_LOG_NAME_STEM=3_views_typical CORNERS=typical VIEWS_STAGE=3_place VIEWS_DIR=$(PLACED_VIEWS)

-include flow/ebr_top/rules.mk
-include scripts/checks.mk
