PYTHON_EXE ?= python3

REVISION_B = build/revision_b
REVISION_B_PATCHES = eco/revision_b_rtl.patch $(wildcard eco/revision_b_bench.patch)

.PHONY: revision-b-sources

# Revision B is the frozen sources with its patches on top, built in a new folder and
# moved into place only once every patch applies, so a failed build leaves no copy.
revision-b-sources:
	rm -rf $(REVISION_B) $(REVISION_B).new
	mkdir -p $(REVISION_B).new/tests
	cp -r rtl tb model designs $(REVISION_B).new/
	cp -r tests/cases $(REVISION_B).new/tests/

	for patch in $(REVISION_B_PATCHES); do \
		patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(REVISION_B).new -i $(CURDIR)/$$patch || exit 1; \
	done

	cd $(REVISION_B).new && $(PYTHON_EXE) model/make_cases.py --revision B --out tests/cases
	rm -rf $(REVISION_B).new/model/__pycache__
	$(PYTHON_EXE) eco/revision_b_designs.py $(REVISION_B).new $(REVISION_B)
	mv $(REVISION_B).new $(REVISION_B)

# The revised arbiter must grant exactly as the frozen one while neither fifo of a pair is
# at three quarters alone, and the proof must fail once one of them is held there.
ARBITER_CHECK = build/revision_b_check

.PHONY: revision-b-arbiter-check

revision-b-arbiter-check: revision-b-sources
	rm -rf $(ARBITER_CHECK)
	mkdir -p $(ARBITER_CHECK)
	sed 's/^module ebr_bank_arbiter/module frozen_bank_arbiter/' rtl/ebr_bank_arbiter.sv > $(ARBITER_CHECK)/frozen_bank_arbiter.sv

	yosys -q -l $(ARBITER_CHECK)/even.log -c eco/arbiter_equivalence.tcl > /dev/null
	grep -q "Induction step proven: SUCCESS" $(ARBITER_CHECK)/even.log

	! UNEVEN=1 yosys -q -l $(ARBITER_CHECK)/uneven.log -c eco/arbiter_equivalence.tcl > /dev/null 2>&1
	grep -q "proof did fail" $(ARBITER_CHECK)/uneven.log
	@echo "the arbiters grant alike with the new rules held off, and differ once a fifo is at three quarters alone"
include eco/partition_b.mk
