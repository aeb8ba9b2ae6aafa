# flat timing across the hierarchy and the targets that signoff does not measure

TARGET_CHECKS_MK := $(lastword $(MAKEFILE_LIST))
FLOW_HOME ?= /opt/orfs/flow
TARGET_CHECKS_PARTITION_RESULTS = build/ebr_partition/results/asap7/ebr_partition/base
TARGET_CHECKS_TOP_RESULTS = build/ebr_top/results/asap7/ebr_top/base

FLAT_PARTITION_NETLIST ?= $(TARGET_CHECKS_PARTITION_RESULTS)/6_final.v
FLAT_PARTITION_SPEF ?= $(TARGET_CHECKS_PARTITION_RESULTS)/6_final.spef
TARGETS_PARTITION_ODB ?= $(TARGET_CHECKS_PARTITION_RESULTS)/6_final.odb
FLAT_SESSION_SECONDS ?= 3600

# PLACED_TOP=1 is for development before the top is routed: it times the placed top's netlist
# with ideal top wires and holds the placed top database to the targets, in folders of its own
ifeq ($(PLACED_TOP),1)
FLAT_DIR = build/check_flat_placed
FLAT_TOP_NETLIST = $(FLAT_DIR)/ebr_top_placed.v
FLAT_TOP_SPEF =
TARGETS_TOP_ODB ?= $(TARGET_CHECKS_TOP_RESULTS)/3_place.odb
TARGETS_DIR = build/check_targets_placed
else
FLAT_DIR = build/check_flat
FLAT_TOP_NETLIST ?= $(TARGET_CHECKS_TOP_RESULTS)/6_final.v
FLAT_TOP_SPEF ?= $(TARGET_CHECKS_TOP_RESULTS)/6_final.spef
TARGETS_TOP_ODB ?= $(TARGET_CHECKS_TOP_RESULTS)/6_final.odb
TARGETS_DIR = build/check_targets
endif

FLAT_SESSIONS = func_slow func_fast shift_slow shift_fast
FLAT_FACTS = $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/$(session)/facts.tsv)
FLAT_ARRIVALS = $(FLAT_DIR)/func_slow/facts.tsv $(FLAT_DIR)/func_fast/facts.tsv

# a fault session replaces one of these
SESSION_PARTITION_NETLIST = $(FLAT_PARTITION_NETLIST)
SESSION_PARTITION_SPEF = $(FLAT_PARTITION_SPEF)

.PHONY: check-flat-timing check-flat-timing-faults check-targets check-targets-faults

# One sta session for each folder named MODE_CORNER, with one thread. Missing inputs are left
# out of the prerequisites, so that the session itself reports them.
build/check_flat%/facts.tsv: scripts/flat_timing.tcl scripts/flat/top_registers.tcl constraints/ebr_top.sdc constraints/ebr_top_shift.sdc \
		$(wildcard $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_PARTITION_NETLIST) $(FLAT_PARTITION_SPEF))
	@mkdir -p $(@D)
	@rm -f $@
	-FLAT_MODE=$(word 1,$(subst _, ,$(notdir $(@D)))) FLAT_CORNER=$(word 2,$(subst _, ,$(notdir $(@D)))) \
		FLAT_OUT=$(@D) FLOW_HOME=$(FLOW_HOME) FLAT_PLACED_TOP=$(if $(filter 1,$(PLACED_TOP)),1,0) \
		TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
		PARTITION_NETLIST=$(SESSION_PARTITION_NETLIST) PARTITION_SPEF=$(SESSION_PARTITION_SPEF) \
		$(if $(SESSION_SDC),FLAT_SDC=$(SESSION_SDC)) \
		timeout $(FLAT_SESSION_SECONDS) sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl \
		> $(@D)/session.log 2>&1
	@test -s $@ || { echo "FAIL $(@D): the session ended without its facts, see $(@D)/session.log"; exit 1; }

build/check_flat_placed/ebr_top_placed.v: $(TARGET_CHECKS_TOP_RESULTS)/3_place.odb scripts/flat/placed_netlist.tcl
	@mkdir -p $(@D)
	IN_DB=$< OUT_NETLIST=$@ openroad -no_init -no_splash -threads 1 -exit scripts/flat/placed_netlist.tcl

ifeq ($(PLACED_TOP),1)
build/check_flat%/facts.tsv: build/check_flat_placed/ebr_top_placed.v
endif

# The four sessions run side by side, and the summary judges them. check-targets reads the
# functional sessions too, so both take a lock on the folder while they bring them up to date.
FLAT_UPDATE = mkdir -p $(FLAT_DIR) && flock $(FLAT_DIR)/.lock $(MAKE) --no-print-directory -f $(TARGET_CHECKS_MK) -k

check-flat-timing:
	-@$(FLAT_UPDATE) -j4 $(FLAT_FACTS)
	python3 scripts/flat/summary.py $(FLAT_DIR) $(FLAT_SESSIONS)

# damaged inputs, each timed at SS in the functional mode
FLAT_FAULTS = build/check_flat_faults
FLAT_FAULT_FACTS = $(foreach fault,missing spef_removed spef_truncated clock_open unknown_cell no_arrival_helper,$(FLAT_FAULTS)/$(fault)/func_slow/facts.tsv)

$(FLAT_FAULTS)/missing/func_slow/facts.tsv: SESSION_PARTITION_SPEF = $(FLAT_FAULTS)/missing.spef
$(FLAT_FAULTS)/spef_removed/func_slow/facts.tsv: SESSION_PARTITION_SPEF = $(FLAT_FAULTS)/removed.spef
$(FLAT_FAULTS)/spef_removed/func_slow/facts.tsv: $(FLAT_FAULTS)/removed.spef
$(FLAT_FAULTS)/spef_truncated/func_slow/facts.tsv: SESSION_PARTITION_SPEF = $(FLAT_FAULTS)/truncated.spef
$(FLAT_FAULTS)/spef_truncated/func_slow/facts.tsv: $(FLAT_FAULTS)/truncated.spef
$(FLAT_FAULTS)/clock_open/func_slow/facts.tsv: SESSION_PARTITION_NETLIST = $(FLAT_FAULTS)/clock_open.v
$(FLAT_FAULTS)/clock_open/func_slow/facts.tsv: $(FLAT_FAULTS)/clock_open.v
$(FLAT_FAULTS)/unknown_cell/func_slow/facts.tsv: SESSION_PARTITION_NETLIST = $(FLAT_FAULTS)/unknown_cell.v
$(FLAT_FAULTS)/unknown_cell/func_slow/facts.tsv: $(FLAT_FAULTS)/unknown_cell.v
$(FLAT_FAULTS)/no_arrival_helper/func_slow/facts.tsv: SESSION_SDC = $(FLAT_FAULTS)/no_arrival_helper.sdc
$(FLAT_FAULTS)/no_arrival_helper/func_slow/facts.tsv: $(FLAT_FAULTS)/no_arrival_helper.sdc

# constraints that no longer source the sign-off's arrival helper, so the top's own registers
# cannot be set apart from the partitions'
$(FLAT_FAULTS)/no_arrival_helper.sdc: constraints/ebr_top.sdc
	@mkdir -p $(@D)
	sed 's|^source /opt/signoff/sdc.tcl$$|source /opt/signoff/sdc.tcl ;|' $< > $@
	! cmp -s $< $@

$(FLAT_FAULTS)/removed.spef: $(FLAT_PARTITION_SPEF) tests/faults/damage_spef.py
	@mkdir -p $(@D)
	python3 tests/faults/damage_spef.py remove $< $@

$(FLAT_FAULTS)/truncated.spef: $(FLAT_PARTITION_SPEF) tests/faults/damage_spef.py
	@mkdir -p $(@D)
	python3 tests/faults/damage_spef.py truncate $< $@

$(FLAT_FAULTS)/clock_open.v: $(FLAT_PARTITION_NETLIST) tests/faults/break_netlist.py
	@mkdir -p $(@D)
	python3 tests/faults/break_netlist.py clock $< $@

$(FLAT_FAULTS)/unknown_cell.v: $(FLAT_PARTITION_NETLIST) tests/faults/break_netlist.py
	@mkdir -p $(@D)
	python3 tests/faults/break_netlist.py cell $< $@

# each damage must fail the check that it aims at
check-flat-timing-faults:
	-@$(MAKE) --no-print-directory -f $(TARGET_CHECKS_MK) -k -j4 $(FLAT_FAULT_FACTS)
	grep -HP "^check\tFAIL\tinput/partition_spef" $(FLAT_FAULTS)/missing/func_slow/facts.tsv
	grep -HP "^check\tFAIL\tparasitics" $(FLAT_FAULTS)/spef_removed/func_slow/facts.tsv
	grep -HP "^check\tFAIL\tparasitics" $(FLAT_FAULTS)/spef_truncated/func_slow/facts.tsv
	grep -HP "^check\tFAIL\tunconstrained" $(FLAT_FAULTS)/clock_open/func_slow/facts.tsv
	grep -HP "^check\tFAIL\tlink" $(FLAT_FAULTS)/unknown_cell/func_slow/facts.tsv
	grep -HP "^check\tFAIL\tconstraints" $(FLAT_FAULTS)/no_arrival_helper/func_slow/facts.tsv
	@echo "flat timing fails on every damaged input as it should"

# utilization, channels, strips, pin sides, SLVT share and clock insertion of the final databases;
# the clock figures come from the functional flat timing sessions
check-targets:
	-@$(FLAT_UPDATE) -j2 $(FLAT_ARRIVALS)
	@mkdir -p $(TARGETS_DIR)
	openroad -python -exit scripts/check_targets.py --top $(TARGETS_TOP_ODB) --partition $(TARGETS_PARTITION_ODB) \
		--flat $(FLAT_DIR) > $(TARGETS_DIR)/targets.log 2>&1; status=$$?; cat $(TARGETS_DIR)/targets.log; exit $$status

# damaged copies: a third of the partition's cells in SLVT; u_part1 moved 3 um right, one lane pin
# on the left edge and the top's core cut by a tenth; u_part0's register clocks 100 ps later
TARGETS_FAULTS = build/check_targets_faults

$(TARGETS_FAULTS)/partition_slvt.odb: $(TARGETS_PARTITION_ODB) tests/faults/damage_targets.tcl
	@mkdir -p $(@D)
	IN_DB=$< OUT_DB=$@ DAMAGE=slvt FLOW_HOME=$(FLOW_HOME) openroad -no_init -no_splash -threads 1 -exit tests/faults/damage_targets.tcl

$(TARGETS_FAULTS)/top_floorplan.odb: $(TARGETS_TOP_ODB) tests/faults/damage_targets.tcl
	@mkdir -p $(@D)
	IN_DB=$< OUT_DB=$@ DAMAGE=floorplan FLOW_HOME=$(FLOW_HOME) openroad -no_init -no_splash -threads 1 -exit tests/faults/damage_targets.tcl

check-targets-faults: $(TARGETS_FAULTS)/partition_slvt.odb $(TARGETS_FAULTS)/top_floorplan.odb
	-@$(FLAT_UPDATE) -j2 $(FLAT_ARRIVALS)
	python3 tests/faults/shift_clock_arrivals.py $(FLAT_DIR) $(TARGETS_FAULTS)/flat u_part0 100
	! openroad -python -exit scripts/check_targets.py --top $(TARGETS_FAULTS)/top_floorplan.odb \
		--partition $(TARGETS_FAULTS)/partition_slvt.odb --flat $(TARGETS_FAULTS)/flat > $(TARGETS_FAULTS)/targets.log 2>&1
	grep "^FAIL slvt/ebr_partition" $(TARGETS_FAULTS)/targets.log
	grep "^FAIL slvt/total" $(TARGETS_FAULTS)/targets.log
	grep "^FAIL ebr_top/utilization" $(TARGETS_FAULTS)/targets.log
	grep "^FAIL ebr_top/channel/part0_part1" $(TARGETS_FAULTS)/targets.log
	grep "^FAIL ebr_top/strip/feed_part1" $(TARGETS_FAULTS)/targets.log
	grep "^FAIL ebr_top/pins/sides" $(TARGETS_FAULTS)/targets.log
	grep "^FAIL clock/ss/boundary" $(TARGETS_FAULTS)/targets.log
	grep "^FAIL clock/ff/boundary" $(TARGETS_FAULTS)/targets.log
	@echo "the target checks fail on every damaged copy as they should"
