FLOW_HOME ?= /opt/orfs/flow
PARTITION_CORES = 8
PYTHON_EXE ?= python3

# the platform sets its own DONT_USE_CELLS, so the full list goes on the command line
PARTITION_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# ORFS compares the dates of some of the files that the stamps cover (RTL, constraints, grid
# and floorplan scripts, the partition's views), so every file in a level's stamps is handed
# to it as old and only the stamps decide (flow/lib/stamps.mk)
stamped_files = $(addprefix --assume-old=,$(sort $(shell cat /dev/null $(wildcard $(1)/stamps/*/*.sha) | sed -n 's/^file [0-9a-f]* //p')))

# The flow's own makefile is not safe in parallel (with a job server it wants 2_floorplan.sdc
# before the floorplan step has written the file it copies), and it must stop at its first
# failing step: it runs on one job and without -k whatever the make that calls it was given.
# Its tools take their threads from NUM_CORES.
ORFS_MAKE = $(MAKE) --no-print-directory -j1 --no-keep-going -f $(FLOW_HOME)/Makefile

PARTITION_FLOW = $(ORFS_MAKE) \
	DESIGN_CONFIG=flow/ebr_partition/config.mk \
	WORK_HOME=build/ebr_partition \
	NUM_CORES=$(PARTITION_CORES) \
	DONT_USE_CELLS='$(PARTITION_DONT_USE)' \
	$(call stamped_files,build/ebr_partition)

PARTITION_REPORTS = build/ebr_partition/reports/asap7/ebr_partition/base
PARTITION_RESULTS = build/ebr_partition/results/asap7/ebr_partition/base
PARTITION_FINAL = $(PARTITION_RESULTS)/6_final.odb

.PHONY: partition-synth partition-floorplan partition-global-place partition-place partition-place-report \
	partition-cts partition-grt partition-route partition-final partition-views \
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

# Abstract and Liberty views of the routed partition for the top, one corner a session. They
# are files of their own, since the top's synthesis follows their dates and would start again
# on every rewrite.
PARTITION_VIEW_FILES = $(foreach corner,slow fast typical,$(PARTITION_RESULTS)/ebr_partition_$(corner).lib)
PARTITION_INSERTION_FILES = $(foreach corner,slow fast typical,$(PARTITION_RESULTS)/ebr_partition_$(corner)_insertion.txt)

partition-views: $(PARTITION_VIEW_FILES) $(PARTITION_INSERTION_FILES)

# the clock insertion at the boundary registers comes from the same session as the Liberty view
$(PARTITION_RESULTS)/ebr_partition_%_insertion.txt: $(PARTITION_RESULTS)/ebr_partition_%.lib
	@test -f $@ || { echo "$@ is missing: remove $< to write the views again"; exit 1; }

$(PARTITION_RESULTS)/ebr_partition_%.lib: $(PARTITION_FINAL) build/ebr_partition/stamps/base/views.sha
	$(PARTITION_FLOW) run RUN_SCRIPT=flow/ebr_partition/views.tcl RUN_LOG_NAME_STEM=6_views_$* CORNERS=$*

build/ebr_partition/stamps/base/views.sha: stamp-check
	+@$(PYTHON_EXE) flow/lib/stamp.py $@ flow/ebr_partition/views.tcl constraints/ebr_partition.sdc

.PHONY: stamp-check
stamp-check:

# early views of the placed partition, for the top's synthesis and early sign-off in CI
PLACED_VIEWS = build/ebr_partition/placed_views

# The three corners run side by side, about 5 minutes each, mostly in measuring the arcs again
# with derates.
partition-placed-views: partition-place
	pids=""; for corner in slow fast typical; do \
		$(PARTITION_FLOW) run RUN_SCRIPT=flow/ebr_partition/views.tcl RUN_LOG_NAME_STEM=3_views_$$corner \
			CORNERS=$$corner VIEWS_STAGE=3_place VIEWS_DIR=$(PLACED_VIEWS) NUM_CORES=1 & pids="$$pids $$!"; \
	done; for pid in $$pids; do wait $$pid || exit 1; done

TOP_RESULTS_DIR = build/ebr_top/results/asap7/ebr_top/base

.PHONY: signoff signoff-partition signoff-top

# routed layout pictures, M2 to M7
partition-picture: $(PARTITION_FINAL)
	$(PYTHON_EXE) flow/lib/layout_picture.py $(PARTITION_RESULTS)/6_final.gds $(PARTITION_REPORTS)/6_routed.png 1200

top-picture:
	$(PYTHON_EXE) flow/lib/layout_picture.py $(TOP_RESULTS_DIR)/6_final.gds build/ebr_top/reports/asap7/ebr_top/base/6_routed.png 2000

# static drop of the last top sign-off over the routed outline, one picture a supply net
top-drop-pictures:
	for net in VDD VSS; do \
		$(PYTHON_EXE) flow/lib/drop_picture.py build/signoff_top/ir/$$net.voltage.csv $(TOP_RESULTS_DIR)/6_final.def \
			build/ebr_top/reports/asap7/ebr_top/base/6_drop_$$net.png --title "$$net" \
			--lef $(PARTITION_RESULTS)/ebr_partition.lef --lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef \
			|| exit 1; \
	done

# Every level of both revisions from its sources to GDS, then the sign-off command at each
# level and the project's own checks. Steps that do not wait on each other run side by side
# (make -j 3 inside), and their thread counts keep the three within the 15 cores: after the
# partition and its views (8 threads), the top's flow (6) runs beside Revision B's ECO (8) and
# the partition's sign-off (1), and the top's sign-off (6) beside the rest of Revision B. Each
# layout's thread count is the one that its flow pins, since a run repeats exactly only at the
# same count.
# A layout step that fails stops the steps after it; a check or sign-off that fails is
# written down and the rest goes on. Each step leaves a file with its exit status in
# build/signoff_steps, and the target fails when any status is not 0. Revision B's partition
# is the ECO on Revision A's routed partition; its top is Revision A's routed top with
# Revision B's partition merged in. The hand-off views take the final files as they stand, so
# that rewriting them never starts a flow again.
SIGNOFF_STEPS = build/signoff_steps
SIGNOFF_CORES = 8
SIGNOFF_STEP_NAMES = partition top signoff-partition partition-b partition-b-checks partition-b-views \
	top-b signoff-top signoff-top-b handoff own-checks own-checks-b

signoff:
	rm -rf $(SIGNOFF_STEPS)
	mkdir -p $(SIGNOFF_STEPS)
	-$(MAKE) --no-print-directory -k -j 3 $(addprefix $(SIGNOFF_STEPS)/,$(SIGNOFF_STEP_NAMES))
	@for step in $(SIGNOFF_STEP_NAMES); do \
		if [ -f $(SIGNOFF_STEPS)/$$step ]; then echo "step $$step: exit $$(cat $(SIGNOFF_STEPS)/$$step)"; \
		else echo "step $$step: not run"; fi; \
	done
	@for step in $(SIGNOFF_STEP_NAMES); do test "$$(cat $(SIGNOFF_STEPS)/$$step 2>/dev/null)" = 0 || exit 1; done

# layout steps: a failure stops what depends on them
$(SIGNOFF_STEPS)/partition:
	$(MAKE) --no-print-directory partition-final
	$(MAKE) --no-print-directory partition-views
	echo 0 > $@

$(SIGNOFF_STEPS)/top: $(SIGNOFF_STEPS)/partition
	$(MAKE) --no-print-directory top-final
	echo 0 > $@

$(SIGNOFF_STEPS)/partition-b: $(SIGNOFF_STEPS)/partition
	$(MAKE) --no-print-directory partition-b-layout
	echo 0 > $@

$(SIGNOFF_STEPS)/partition-b-views: $(SIGNOFF_STEPS)/partition-b
	$(MAKE) --no-print-directory partition-b-views
	echo 0 > $@

$(SIGNOFF_STEPS)/top-b: $(SIGNOFF_STEPS)/top $(SIGNOFF_STEPS)/partition-b-views
	$(MAKE) --no-print-directory top-b
	echo 0 > $@

# checks and sign-off: the status is kept and the steps after them go on
$(SIGNOFF_STEPS)/signoff-partition: $(SIGNOFF_STEPS)/partition
	$(MAKE) --no-print-directory signoff-partition SIGNOFF_CORES=1; echo $$? > $@

$(SIGNOFF_STEPS)/partition-b-checks: $(SIGNOFF_STEPS)/partition-b
	$(MAKE) --no-print-directory partition-b-checks; echo $$? > $@

$(SIGNOFF_STEPS)/signoff-top: $(SIGNOFF_STEPS)/top $(SIGNOFF_STEPS)/signoff-partition
	$(MAKE) --no-print-directory signoff-top SIGNOFF_CORES=6; echo $$? > $@

$(SIGNOFF_STEPS)/signoff-top-b: $(SIGNOFF_STEPS)/top-b $(SIGNOFF_STEPS)/partition-b-checks
	$(MAKE) --no-print-directory signoff-top-b; echo $$? > $@

$(SIGNOFF_STEPS)/handoff: $(SIGNOFF_STEPS)/top-b
	$(MAKE) --no-print-directory handoff; echo $$? > $@

$(SIGNOFF_STEPS)/own-checks: $(SIGNOFF_STEPS)/signoff-top
	$(MAKE) --no-print-directory own-checks; echo $$? > $@

$(SIGNOFF_STEPS)/own-checks-b: $(SIGNOFF_STEPS)/signoff-top-b $(SIGNOFF_STEPS)/own-checks
	$(MAKE) --no-print-directory own-checks-b; echo $$? > $@

$(TOP_RESULTS_DIR)/6_final.odb:
	$(MAKE) --no-print-directory top-final

signoff-partition:
	signoff run signoff/ebr_partition.toml -j $(SIGNOFF_CORES) --record --out build/signoff_partition

signoff-top:
	signoff run signoff/ebr_top.toml -j $(SIGNOFF_CORES) --record --out build/signoff_top

-include flow/ebr_top/rules.mk
-include scripts/checks.mk
-include scripts/sim_checks.mk
-include scripts/target_checks.mk
-include eco/eco.mk
-include eco/top_b.mk
-include scripts/handoff.mk
