# simulation checks

FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3

SCAN_NETLIST ?= build/ebr_partition/results/asap7/ebr_partition/base/6_final.v
SIM_LIBERTY = $(FLOW_HOME)/platforms/asap7/lib/NLDM

# the isolation proof backs the top's false path to the partitions' scan inputs
SCAN_PARTITION = $(PYTHON_EXE) scripts/scan_shift.py --top ebr_partition --chain scan_in:scan_out \
	--clock clk_core --hold scan_en=1 --hold rst_n=1 --balanced --isolated-scan-inputs \
	--model macros/fakeregfile_128x64.v --liberty-dir $(SIM_LIBERTY)

TOP_SCAN_NETLIST ?= build/ebr_top/results/asap7/ebr_top/base/6_final.v
PARTITION_SCAN_NETLIST ?= $(SCAN_NETLIST)
TOP_SCAN_CYCLES ?= 256

# Chains 0 to 7 hold about 5,500 flops, so the shift runs the longest chain's length and
# another TOP_SCAN_CYCLES bits through rather than twice the length, to halve the simulation.
SCAN_TOP = $(PYTHON_EXE) scripts/scan_shift.py --top ebr_top --chain scan_in:scan_out \
	--clock clk_core --clock clk_cfg --hold scan_en=1 --hold rst_core_n=1 --hold rst_cfg_n=1 \
	--model macros/fakeregfile_64x64.v --model macros/fakeregfile_128x64.v --liberty-dir $(SIM_LIBERTY) \
	--extra-cycles $(TOP_SCAN_CYCLES) --timeout 3600

# both resets at their minimum of 40 ns: 43 clk_core and 4 clk_cfg edges
FOUR_STATE_TOP = $(PYTHON_EXE) scripts/four_state.py --design designs/ebr_top.json --top ebr_top \
	--model macros/fakeregfile_64x64.v --model macros/fakeregfile_128x64.v \
	--clock clk_core=943 --clock clk_cfg=10000 \
	--reset rst_core_n:clk_core:43 --reset rst_cfg_n:clk_cfg:4 --cycles 400 \
	--liberty-dir $(SIM_LIBERTY)

SCAN_FAULTS = build/check_scan_faults
FOUR_STATE_FAULTS = build/check_four_state_faults

.PHONY: check-scan-partition check-scan-top check-scan-faults check-four-state check-four-state-faults

check-scan-partition:
	$(SCAN_PARTITION) --netlist $(SCAN_NETLIST) --work build/check_scan_partition

check-scan-top:
	$(SCAN_TOP) --netlist $(TOP_SCAN_NETLIST) --netlist $(PARTITION_SCAN_NETLIST) --work build/check_scan_top

# The scan check must fail on a chain with one scan input left open, on one whose flop has
# its scan enable tied low, and on a scan input that also reaches a data pin, which the shift
# itself cannot see.
check-scan-faults:
	$(PYTHON_EXE) tests/faults/break_scan_chain.py drop $(SCAN_NETLIST) $(SCAN_FAULTS)/drop.v
	! $(SCAN_PARTITION) --netlist $(SCAN_FAULTS)/drop.v --work $(SCAN_FAULTS)/drop > $(SCAN_FAULTS)/drop.log 2>&1
	grep "^scan_in.* FAIL SI of .* is unconnected" $(SCAN_FAULTS)/drop.log
	$(PYTHON_EXE) tests/faults/break_scan_chain.py enable $(SCAN_NETLIST) $(SCAN_FAULTS)/enable.v
	! $(SCAN_PARTITION) --netlist $(SCAN_FAULTS)/enable.v --work $(SCAN_FAULTS)/enable > $(SCAN_FAULTS)/enable.log 2>&1
	grep "^scan_in.* FAIL outputs differ from the shifted pattern" $(SCAN_FAULTS)/enable.log
	$(PYTHON_EXE) tests/faults/break_scan_chain.py leak $(SCAN_NETLIST) $(SCAN_FAULTS)/leak.v
	! $(SCAN_PARTITION) --netlist $(SCAN_FAULTS)/leak.v --work $(SCAN_FAULTS)/leak > $(SCAN_FAULTS)/leak.log 2>&1
	grep "^isolation scan_in\[0\] .* FAIL reaches D of SDFH" $(SCAN_FAULTS)/leak.log
	grep "^ISOLATION FAIL" $(SCAN_FAULTS)/leak.log
	@echo "the scan check fails on all three damaged netlists as it should"

check-four-state:
	$(FOUR_STATE_TOP) --work build/check_four_state

# the four-state check must fail on the RTL with the reset of the readout's slot_active removed
check-four-state-faults:
	$(PYTHON_EXE) tests/faults/remove_reset.py . $(FOUR_STATE_FAULTS)
	! $(FOUR_STATE_TOP) --source-root $(FOUR_STATE_FAULTS) --work $(FOUR_STATE_FAULTS)/work > $(FOUR_STATE_FAULTS)/four_state.log 2>&1
	grep "^FAIL lane[0-3]_valid" $(FOUR_STATE_FAULTS)/four_state.log
	@echo "the four-state check fails on the damaged RTL as it should"
