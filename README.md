# Lyttelton-EBR

Lyttelton-EBR is the event-buffer router of a collider Level-1 correlator chip, implemented in ASAP7 for a 1.06 GHz core clock.
It takes six sector streams of 64-bit objects and one muon stream, assigns every object to the eta-phi regions whose programmed bounds it falls in, buffers each region's objects for one event in double-buffered two-port SRAM banks, and sends each region's event on four lanes in a fixed 64-cycle slot.
The top level `ebr_top` is L-shaped and holds four instances of one hardened partition, `ebr_partition`, each of which owns two of the eight regions.

<img src="runs/images/004_top_placed.png" width="480" alt="placed top level: four partitions, the hub with the muon memories, and the notch at the top right">

The design is **not signed off**. The partition is routed to GDS and has had one full `signoff run`, which fails on slew at 69 pins and on a VDD drop of 1.017% against 1.0% (run 005); timing, DRC and LVS pass there. The top is placed and routed globally only, so its figures rest on estimated parasitics and ideal clocks and are estimates.

## Targets and measured results

Figures come from the run named in `runs/` at the commit that recorded it.

| target | specification | measured | run |
|---|---|---|---|
| clk_core at SS, 0.63 V, 100 C, 5% OCV | 943 ps, setup slack >= 0 | partition +14.9 ps at sign-off (extracted); top +85.1 ps at global route (estimate) | 005, 004 |
| hold at FF, 8 ps uncertainty | >= 0 | partition +5.2 ps at sign-off; top not judged | 005 |
| throughput | >= 6 objects per cycle | 6.0 (`FIGURE objects_per_cycle`, workload run) | bench |
| first slot after a marker | <= 20 cycles | 11 (`FIGURE first_slot_cycles`) | bench |
| SLVT share | <= 25% of cells | partition 0% placed; no own script yet for the routed levels | 002 |
| partition utilization | 52% | 52.0% at synthesis, 52.8% placed, 62.2% routed (11,210 hold buffers on scan hops) | 002, 005 |
| top utilization (L without the notch) | 54% | 53.9% placed | 004 |
| channels between partitions | <= 12 um | 11.868 and 11.982 um | 004 |
| pin sides | as the specification's floorplan | floorplan check passes at both levels | 002, 004 |
| routing layers | partition M1 to M6, top M1 to M7 | partition routed on M2 to M6; top not yet routed | 005 |
| static IR drop | 1.0% partition, 2.0% top | partition VDD 1.017%, VSS 0.881%; top not run | 005 |
| global-route overflow | 0 | top 8,226 | 004 |
| testbench | all runs pass | 12 of 12 | bench |
| mutants | 26 of 30 and 14 of 20 | 28 of 30 and 19 of 20 | bench |
| coverage | 90% of lines and branches | 100% lines, 99.5% branches | bench |
| clock tree, partition | skew and latency | 38.2 ps skew, 273.5 ps latency at SS, clock slew 22.5 ps | 005 |
| DRC, LVS, routing | clean | partition: 0 markers beyond stock, LVS pass, 0 router violations | 005 |
| sign-off | SIGNOFF PASS at every level | partition FAIL in run 005 on slew, IR drop and the record, each listed in `signoff/pending`; top not run | 005 |

Open items stand with their figures in `signoff/pending`.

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
| `make ci` | the test command (14 minutes from a clean checkout): documents, sign-off of design and bench with mutants at both levels, the partition's flow through placement with its own checks, and `signoff run --early` at both levels |
| `make partition-place` | the partition from RTL to a placed database under `build/ebr_partition` |
| `make partition-final` | the partition on from placement through scan stitching, clock tree, routing and fill to GDS (about 80 minutes on 8 threads, most of it detailed routing) |
| `make partition-views` | abstract LEF and Liberty views of the routed partition, one corner a session |
| `make top-place` | the top from RTL to a placed database under `build/ebr_top`, against the partition's views |
| `make top-place-route` | the top's global route with its congestion map and pictures |
| `python3 model/make_cases.py` | regenerates `tests/cases/` from the reference model |
