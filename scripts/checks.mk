# checks run by CI and by make signoff

PARTITION_RESULTS = build/ebr_partition/results/asap7/ebr_partition/base
TOP_RESULTS = build/ebr_top/results/asap7/ebr_top/base
PARTITION_PLACED = $(PARTITION_RESULTS)/3_place.odb
OPENROAD_PYTHON = openroad -python -exit

.PHONY: ci docs-check function-partition function-top early-partition early-top \
	check-floorplan-partition check-floorplan-faults check-placed-partition check-floorplan-top

ci: docs-check function-top function-partition check-four-state check-four-state-faults partition-place check-placed-partition \
	check-floorplan-partition check-floorplan-faults early-partition partition-placed-views top-synth-placed-views early-top
	@echo "CI PASS"

docs-check:
	@for file in doc/*.rst; do python3 -m docutils --halt=warning $$file /dev/null || exit 1; done
	@echo "documents build without warnings"

function-top:
	signoff run signoff/ebr_top.toml --only lock,design,bench,mutants,coverage --out build/signoff_ci_top

function-partition:
	signoff run signoff/ebr_partition.toml --only lock,design,bench,mutants,coverage --out build/signoff_ci_partition

early-partition:
	signoff run signoff/ebr_partition.toml --early $(PARTITION_PLACED) --out build/signoff_early_partition

# CI has no routed partition, so the top is synthesized and judged against the placed one's views
top-synth-placed-views:
	$(MAKE) --no-print-directory top-synth PARTITION_VIEWS=$(PLACED_VIEWS)

early-top:
	signoff run signoff/ebr_top.toml --early $(TOP_RESULTS)/1_synth.v -D partition_views=$(PLACED_VIEWS) --out build/signoff_early_top

check-placed-partition:
	IN_DB=$(PARTITION_PLACED) openroad -exit -no_init scripts/check_placed.tcl

check-floorplan-partition:
	$(OPENROAD_PYTHON) scripts/check_floorplan.py ebr_partition $(PARTITION_PLACED)

# the floorplan check must fail on a turned macro and a pin on the wrong edge
check-floorplan-faults:
	IN_DB=$(PARTITION_PLACED) OUT_DB=build/floorplan_fault.odb openroad -exit -no_init tests/faults/damage_floorplan.tcl
	! $(OPENROAD_PYTHON) scripts/check_floorplan.py ebr_partition build/floorplan_fault.odb > build/floorplan_fault.log 2>&1
	grep -q "^FAIL macros/.*/orientation" build/floorplan_fault.log
	grep -q "^FAIL pins/sides" build/floorplan_fault.log
	@echo "the floorplan check fails on the damaged copy as it should"

check-floorplan-top:
	$(OPENROAD_PYTHON) scripts/check_floorplan.py ebr_top $(TOP_RESULTS)/3_place.odb

# the project's own sign-off checks, each with the damaged input that it must fail on
.PHONY: own-checks
own-checks: check-scan-partition check-scan-top check-scan-faults check-four-state check-four-state-faults \
	check-flat-timing check-flat-timing-faults check-targets check-targets-faults
	@echo "OWN CHECKS PASS"
