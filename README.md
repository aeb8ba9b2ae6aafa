# Lyttelton-EBR

Lyttelton-EBR is the event-buffer router of a collider Level-1 correlator chip, implemented in ASAP7 for a 1.06 GHz core clock.
It takes six sector streams of 64-bit objects and one muon stream, assigns every object to the eta-phi regions whose programmed bounds it falls in, buffers each region's objects for one event in double-buffered two-port SRAM banks, and sends each region's event on four lanes in a fixed 64-cycle slot.
The top level `ebr_top` is L-shaped and holds four instances of one hardened partition, `ebr_partition`, each of which owns two of the eight regions.

<img src="runs/images/004_top_placed.png" width="480" alt="placed top level: four partitions, the hub with the muon memories, and the notch at the top right">

The design is **not signed off**. Both levels are synthesized and placed at full size at the target clock, and the top is routed globally. Clock trees, detailed routing and the full `signoff run` are the next work, so every timing figure below rests on estimated parasitics and ideal clocks and is an estimate.

## Targets and measured results

Figures come from the run named in `runs/` at the commit that recorded it.

| target | specification | measured | run |
|---|---|---|---|
| clk_core at SS, 0.63 V, 100 C, 5% OCV | 943 ps, setup slack >= 0 | partition +26.5 ps placed; top +85.1 ps at global route (estimates) | 002, 004 |
| hold at FF, 8 ps uncertainty | >= 0 | partition -16.3 ps before the clock tree, at bank inputs; top not judged | 002 |
| throughput | >= 6 objects per cycle | 6.0 (`FIGURE objects_per_cycle`, workload run) | bench |
| first slot after a marker | <= 20 cycles | 11 (`FIGURE first_slot_cycles`) | bench |
| SLVT share | <= 25% of cells | partition 0%; top not counted yet | 002 |
| partition utilization | 52% | 52.0% at synthesis, 52.8% placed | 002 |
| top utilization (L without the notch) | 54% | 53.9% placed | 004 |
| channels between partitions | <= 12 um | 11.868 and 11.982 um | 004 |
| pin sides | as the specification's floorplan | floorplan check passes at both levels | 002, 004 |
| routing layers | partition M1 to M6, top M1 to M7 | set in the flows; not yet routed | |
| static IR drop | 1.0% partition, 2.0% top | not run | |
| global-route overflow | 0 | top 8,226 | 004 |
| testbench | all runs pass | 12 of 12 | bench |
| mutants | 26 of 30 and 14 of 20 | 28 of 30 and 19 of 20 | bench |
| coverage | 90% of lines and branches | 100% lines, 99.5% branches | bench |
| sign-off | SIGNOFF PASS at every level | not run | |

Open items are listed with their figures in `signoff/pending` once the first full sign-off run has been made.

## Repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `macros/` | behavioural models of the two fakeregfile macros with the pins of their LEF views |
| `tb/`, `model/`, `tests/cases/` | self-checking testbench, Python reference model, and the stimulus and expected results that the model generates |
| `constraints/` | SDC for each level and mode (`func`, `shift`) |
| `flow/` | Tcl flow library and per-level settings, floorplan, pins, power grid and hooks, driven by OpenROAD-flow-scripts |
| `signoff/` | sign-off configuration of each level, the specification's limits, and the list of open items |
| `scripts/`, `tests/faults/` | the project's own checks and the damaged inputs that show each check failing |
| `doc/` | specification, interface, design review and verification, in reStructuredText |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command, which is its sign-off, together with OpenROAD, OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`), Yosys with `read_slang`, Verilator 5 and Python 3.11 or later.
Only SIGNOFF PASS from `signoff` counts as signed off.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: documents, sign-off of design and bench with mutants at both levels, the partition's flow through placement with its own checks, and `signoff run --early` at both levels |
| `make partition-place` | the partition from RTL to a placed database under `build/ebr_partition` |
| `make top-place` | the top from RTL to a placed database under `build/ebr_top`, against the placed partition's abstract |
| `python3 model/make_cases.py` | regenerates `tests/cases/` from the reference model |
