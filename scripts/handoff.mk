# hand-off of both revisions at both levels, the revision in every file name

HANDOFF = build/handoff

# top views
# The top's abstract and Liberty views are written like the partition's, one corner a session
# and each on one thread. Only final files that exist are prerequisites, so that a view never
# starts a flow.
TOP_VIEW_FILES = $(foreach corner,slow fast typical,$(TOP_RESULTS_DIR)/ebr_top_$(corner).lib)
TOP_B_VIEW_FILES = $(foreach corner,slow fast typical,$(TOP_B_RESULTS)/ebr_top_$(corner).lib)

.PHONY: top-views top-b-views handoff

top-views: $(TOP_VIEW_FILES)

top-b-views: $(TOP_B_VIEW_FILES)

$(TOP_RESULTS_DIR)/ebr_top_%.lib: flow/ebr_partition/views.tcl constraints/ebr_top.sdc \
		$(wildcard $(TOP_RESULTS_DIR)/6_final.odb $(TOP_RESULTS_DIR)/6_final.spef)
	$(TOP_FLOW) run RUN_SCRIPT=flow/ebr_partition/views.tcl RUN_LOG_NAME_STEM=6_views_$* CORNERS=$* \
		VIEWS_SDC=constraints/ebr_top.sdc NUM_CORES=1

$(TOP_B_RESULTS)/ebr_top_%.lib: flow/ebr_partition/views.tcl constraints/ebr_top.sdc \
		$(wildcard $(TOP_B_RESULTS)/6_final.odb $(TOP_B_RESULTS)/6_final.spef $(PARTITION_B_VIEW_FILES))
	$(TOP_B_FLOW) run RUN_SCRIPT=flow/ebr_partition/views.tcl RUN_LOG_NAME_STEM=6_views_$* CORNERS=$* \
		VIEWS_SDC=constraints/ebr_top.sdc NUM_CORES=1

$(TOP_RESULTS_DIR)/ebr_top.lef: $(TOP_RESULTS_DIR)/ebr_top_slow.lib

$(TOP_B_RESULTS)/ebr_top.lef: $(TOP_B_RESULTS)/ebr_top_slow.lib

# The hand-off copies the final files as they stand and builds only missing or stale views.
# Every file is checked before anything is written, and a failed check leaves the last
# hand-off in place.
handoff: $(TOP_VIEW_FILES) $(TOP_B_VIEW_FILES) $(PARTITION_B_VIEW_FILES)
	$(PYTHON_EXE) scripts/handoff.py --out $(HANDOFF) --readme scripts/handoff_readme.md \
		--revision a $(PARTITION_RESULTS) $(TOP_RESULTS_DIR) \
		--revision b $(PARTITION_B_RESULTS) $(TOP_B_RESULTS)
