# Revision B's partition: the arbitration patch as an ECO on Revision A's routed database

ECO_START ?= $(PARTITION_FINAL)
ECO_START_SDC ?= $(basename $(ECO_START)).sdc
ECO_CORES = 8
SIGNOFF_B_CORES = 4

ECO_WORK = build/ebr_partition_b
ECO_RESULTS = $(ECO_WORK)/results/asap7/ebr_partition/base
ECO_PATCH = $(ECO_WORK)/arbiter_patch.v

ECO_FLOW = $(ORFS_MAKE) \
	DESIGN_CONFIG=flow/ebr_partition/config.mk \
	WORK_HOME=$(ECO_WORK) \
	NUM_CORES=$(ECO_CORES) \
	DONT_USE_CELLS='$(PARTITION_DONT_USE)' \
	SKIP_REPORT_METRICS=1

REVISION_B_RTL_FILES = $(addprefix $(REVISION_B)/,$(shell grep -o 'rtl/[a-z_]*\.sv' flow/ebr_partition/config.mk))

.PHONY: partition-b partition-b-synth partition-b-patch partition-b-eco partition-b-equivalence \
	partition-b-equivalence-fails partition-b-scan partition-b-disturbance partition-b-disturbance-fails \
	partition-b-signoff

# the patched RTL through the partition's own synthesis, for the sign-off's netlist comparison
partition-b-synth:
	test -d $(REVISION_B)/rtl
	$(ECO_FLOW) VERILOG_FILES='$(REVISION_B_RTL_FILES)' synth

partition-b-patch:
	mkdir -p $(ECO_WORK)
	PATCH_NETLIST=$(ECO_PATCH) DONT_USE_CELLS='$(PARTITION_DONT_USE)' PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		yosys -q -l $(ECO_WORK)/arbiter_patch.log -c eco/patch_synth.tcl > /dev/null

# patch and placement, the incremental global route, the flow's detailed route,
# then fill, the flow's final report, GDS and the timing of both corners
partition-b-eco: partition-b-patch
	test -f $(ECO_START) && test -f $(ECO_START_SDC)
	rm -f $(ECO_RESULTS)/6_eco_* $(ECO_RESULTS)/6_1_fill.* $(ECO_RESULTS)/6_final.*
	$(ECO_FLOW) run RUN_SCRIPT=eco/revision_b_eco.tcl RUN_LOG_NAME_STEM=6_eco \
		ECO_START=$(abspath $(ECO_START)) ECO_START_SDC=$(abspath $(ECO_START_SDC)) ECO_PATCH=$(ECO_PATCH)
	$(ECO_FLOW) run RUN_SCRIPT=eco/revision_b_route.tcl RUN_LOG_NAME_STEM=6_eco_route
	$(ECO_FLOW) run RUN_SCRIPT=eco/revision_b_fill.tcl RUN_LOG_NAME_STEM=6_eco_fill \
		ECO_START_SDC=$(abspath $(ECO_START_SDC))
	$(ECO_FLOW) do-6_report
	$(ECO_FLOW) do-gds
	$(ECO_FLOW) run RUN_SCRIPT=flow/ebr_partition/report_final.tcl RUN_LOG_NAME_STEM=6_report_corners

# Revision B's RTL against the netlist of the ECO, and against a copy with one gate of the
# favoured logic swapped for another, which must fail
EQUIVALENCE = build/partition_b_equivalence

define prove_partition
	EQUIV_RTL=$(REVISION_B)/rtl EQUIV_NETLIST=$(1) EQUIV_WORK=$(EQUIVALENCE)/$(2) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		timeout 3600 yosys -q -l $(EQUIVALENCE)/$(2)/proof.log -c eco/partition_equivalence.tcl > /dev/null
endef

partition-b-equivalence:
	test -d $(REVISION_B)/rtl
	rm -rf $(EQUIVALENCE)/eco && mkdir -p $(EQUIVALENCE)/eco
	$(call prove_partition,$(ECO_RESULTS)/6_final.v,eco)
	grep "registers matched by name" $(EQUIVALENCE)/eco/proof.log
	grep "Of those cells .* are proven and 0 are unproven" $(EQUIVALENCE)/eco/proof.log | tail -1
	@echo "the ECO netlist equals Revision B's RTL with scan_en held low"

partition-b-equivalence-fails:
	test -d $(REVISION_B)/rtl
	rm -rf $(EQUIVALENCE)/swapped && mkdir -p $(EQUIVALENCE)/swapped
	sed '0,/^ OAI21x1_ASAP7_75t_L \(.*u_arbiter\/revb_u_favoured \)/s// AOI21x1_ASAP7_75t_L \1/' \
		$(ECO_RESULTS)/6_final.v > $(EQUIVALENCE)/swapped/6_final.v
	! cmp -s $(ECO_RESULTS)/6_final.v $(EQUIVALENCE)/swapped/6_final.v
	! $(call prove_partition,$(EQUIVALENCE)/swapped/6_final.v,swapped)
	grep "Of those cells .* are proven and [1-9][0-9]* are unproven" $(EQUIVALENCE)/swapped/proof.log | tail -1
	@echo "the netlist with a swapped gate fails the proof as it should"

# scan shift through the ECO netlist, chains as they stand in it
partition-b-scan:
	$(SCAN_PARTITION) --netlist $(ECO_RESULTS)/6_final.v --work build/check_scan_partition_b

# instances of both databases compared, at most 300 cells added or moved
DISTURBANCE = build/partition_b_disturbance

define list_instances
	INSTANCES_DB=$(abspath $(1)) INSTANCES_OUT=$(abspath $(2)).tsv NETS_OUT=$(abspath $(2))_nets.tsv \
		openroad -no_init -no_splash -threads 1 -exit eco/instances.tcl > $(2).log 2>&1
endef

partition-b-disturbance:
	mkdir -p $(DISTURBANCE)
	$(call list_instances,$(ECO_START),$(DISTURBANCE)/revision_a)
	$(call list_instances,$(ECO_RESULTS)/6_final.odb,$(DISTURBANCE)/revision_b)
	$(PYTHON_EXE) eco/disturbance.py $(DISTURBANCE)/revision_a.tsv $(DISTURBANCE)/revision_b.tsv \
		--list $(DISTURBANCE)/changes.tsv --nets $(DISTURBANCE)/revision_a_nets.tsv $(DISTURBANCE)/revision_b_nets.tsv \
		--rerouted $(ECO_RESULTS)/6_eco_nets.txt $(ECO_RESULTS)/6_eco_rewired.txt \
		$(ECO_RESULTS)/6_eco_removed_nets.txt

# the check must fail on the ECO's database with 301 more cells moved by a site,
# and on the ECO's own database with the six owed_n nets left out of its list
partition-b-disturbance-fails:
	mkdir -p $(DISTURBANCE)
	INSTANCES_DB=$(abspath $(ECO_RESULTS)/6_final.odb) INSTANCES_OUT=$(abspath $(DISTURBANCE)/displaced.odb) MOVED=301 \
		openroad -no_init -no_splash -threads 1 -exit eco/displace_cells.tcl > $(DISTURBANCE)/displaced.log 2>&1
	$(call list_instances,$(ECO_START),$(DISTURBANCE)/revision_a)
	$(call list_instances,$(DISTURBANCE)/displaced.odb,$(DISTURBANCE)/displaced)
	! $(PYTHON_EXE) eco/disturbance.py $(DISTURBANCE)/revision_a.tsv $(DISTURBANCE)/displaced.tsv > $(DISTURBANCE)/displaced.txt
	grep "^FAIL .* cells added or moved, more than 300" $(DISTURBANCE)/displaced.txt
	$(call list_instances,$(ECO_RESULTS)/6_final.odb,$(DISTURBANCE)/unlisted)
	grep -v 'owed_n$$' $(ECO_RESULTS)/6_eco_nets.txt > $(DISTURBANCE)/short_list.txt
	! $(PYTHON_EXE) eco/disturbance.py $(DISTURBANCE)/revision_a.tsv $(DISTURBANCE)/unlisted.tsv \
		--nets $(DISTURBANCE)/revision_a_nets.tsv $(DISTURBANCE)/unlisted_nets.tsv \
		--rerouted $(DISTURBANCE)/short_list.txt $(ECO_RESULTS)/6_eco_rewired.txt \
		$(ECO_RESULTS)/6_eco_removed_nets.txt > $(DISTURBANCE)/unlisted.txt
	grep "^FAIL 6 nets have other wiring" $(DISTURBANCE)/unlisted.txt
	@echo "the disturbance check fails on the displaced database and on the short net list as it should"

# the frozen layout is judged against the ECO's own start
SIGNOFF_B_OUT ?= build/signoff_partition_b

partition-b-signoff:
	signoff run signoff/ebr_partition_b.toml -j $(SIGNOFF_B_CORES) -D revision_a=$(abspath $(ECO_START)) --record --out $(SIGNOFF_B_OUT)

partition-b: partition-b-layout
	$(MAKE) --no-print-directory partition-b-checks

# the layout alone, and its checks with the sign-off, which go on past a failing one
.PHONY: partition-b-layout partition-b-checks
partition-b-layout: revision-b-sources
	$(MAKE) --no-print-directory partition-b-synth partition-b-eco

partition-b-checks:
	$(MAKE) --no-print-directory -k partition-b-equivalence partition-b-scan partition-b-disturbance \
		partition-b-disturbance-fails partition-b-equivalence-fails partition-b-signoff
