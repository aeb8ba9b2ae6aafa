# Revision B at the top: Revision A's routed top around Revision B's partition

PARTITION_B_RESULTS ?= build/ebr_partition_b/results/asap7/ebr_partition/base
TOP_A_RESULTS ?= build/ebr_top/results/asap7/ebr_top/base
TOP_B_WORK = build/ebr_top_b
TOP_B_RESULTS = $(TOP_B_WORK)/results/asap7/ebr_top/base
TOP_B_CORES = 6

# partition views
# Each session times on one thread, so that three side by side stay within the cores.
PARTITION_B_FLOW = $(ORFS_MAKE) \
	DESIGN_CONFIG=flow/ebr_partition/config.mk \
	WORK_HOME=build/ebr_partition_b \
	RESULTS_DIR=$(PARTITION_B_RESULTS) \
	NUM_CORES=1 \
	DONT_USE_CELLS='$(PARTITION_DONT_USE)'

PARTITION_B_VIEW_FILES = $(foreach corner,slow fast typical,$(PARTITION_B_RESULTS)/ebr_partition_$(corner).lib)

.PHONY: partition-b-views top-b signoff-top-b check-flat-timing-b check-targets-b own-checks-b

partition-b-views: $(PARTITION_B_VIEW_FILES)

# The final database is a prerequisite only while it exists, so a missing one stops the
# session rather than starting the ECO.
$(PARTITION_B_RESULTS)/ebr_partition_%.lib: flow/ebr_partition/views.tcl constraints/ebr_partition.sdc \
		$(wildcard $(PARTITION_B_RESULTS)/6_final.odb $(PARTITION_B_RESULTS)/6_final.spef)
	$(PARTITION_B_FLOW) run RUN_SCRIPT=flow/ebr_partition/views.tcl RUN_LOG_NAME_STEM=6_views_$* CORNERS=$*

$(PARTITION_B_RESULTS)/ebr_partition.lef: $(PARTITION_B_RESULTS)/ebr_partition_slow.lib

# top
# B's top is A's routed top as it stands, since the partition keeps its abstract. Only the
# GDS is merged again, with B's partition in place of A's.
TOP_B_FLOW = $(ORFS_MAKE) \
	DESIGN_CONFIG=flow/ebr_top/config.mk \
	WORK_HOME=$(TOP_B_WORK) \
	NUM_CORES=$(TOP_B_CORES) \
	DONT_USE_CELLS='$(TOP_DONT_USE)' \
	PARTITION_VIEWS=$(PARTITION_B_RESULTS) \
	ADDITIONAL_GDS='$(PARTITION_B_RESULTS)/6_final.gds $$(TRIM_FLAVOUR_GDS)'

TOP_B_INPUTS = 1_synth.v 6_final.odb 6_final.def 6_final.v 6_final.spef 6_final.sdc

# The files are copied, not linked, since the merge writes 6_final.gds in place.
top-b: $(PARTITION_B_RESULTS)/ebr_partition.lef
	test -f $(PARTITION_B_RESULTS)/6_final.gds
	cmp $(PARTITION_RESULTS)/ebr_partition.lef $(PARTITION_B_RESULTS)/ebr_partition.lef
	rm -rf $(TOP_B_RESULTS)
	mkdir -p $(TOP_B_RESULTS) $(TOP_B_WORK)/logs/asap7/ebr_top/base
	cp $(addprefix $(TOP_A_RESULTS)/,$(TOP_B_INPUTS)) $(TOP_B_RESULTS)/
	$(TOP_B_FLOW) do-gds

# sign-off
signoff-top-b:
	signoff run signoff/ebr_top_b.toml -j $(TOP_B_CORES) -D partition_views=$(PARTITION_B_RESULTS) --record --out build/signoff_top_b

# flat timing across the hierarchy, with B's partition netlist and parasitics in every copy
FLAT_B_DIR = build/check_flat_b
FLAT_B_FACTS = $(foreach session,$(FLAT_SESSIONS),$(FLAT_B_DIR)/$(session)/facts.tsv)

check-flat-timing-b:
	-@mkdir -p $(FLAT_B_DIR) && flock $(FLAT_B_DIR)/.lock $(MAKE) --no-print-directory -f scripts/target_checks.mk \
		-k -j$(TOP_B_CORES) FLAT_DIR=$(FLAT_B_DIR) \
		FLAT_TOP_NETLIST=$(TOP_B_RESULTS)/6_final.v FLAT_TOP_SPEF=$(TOP_B_RESULTS)/6_final.spef \
		FLAT_PARTITION_NETLIST=$(PARTITION_B_RESULTS)/6_final.v FLAT_PARTITION_SPEF=$(PARTITION_B_RESULTS)/6_final.spef \
		$(FLAT_B_FACTS)
	python3 scripts/flat/summary.py $(FLAT_B_DIR) $(FLAT_SESSIONS)

# the targets of Revision B's layouts (utilization, floorplan, SLVT share, clock insertion across
# the boundaries), the clock figures from its flat timing
TARGETS_B_DIR = build/check_targets_b

check-targets-b:
	@mkdir -p $(TARGETS_B_DIR)
	openroad -python -exit scripts/check_targets.py --top $(TOP_B_RESULTS)/6_final.odb \
		--partition $(PARTITION_B_RESULTS)/6_final.odb --flat $(FLAT_B_DIR) > $(TARGETS_B_DIR)/targets.log 2>&1; \
		status=$$?; cat $(TARGETS_B_DIR)/targets.log; exit $$status

# Revision B's own checks after its top: flat timing, then the targets that read its arrivals
own-checks-b:
	$(MAKE) --no-print-directory check-flat-timing-b
	$(MAKE) --no-print-directory check-targets-b
