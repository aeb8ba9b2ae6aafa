# Lyttelton-EBR

Lyttelton-EBR is the event-buffer router of a collider Level-1 correlator chip, implemented in ASAP7 for a 1.06 GHz core clock.
It takes six sector streams of 64-bit objects and one muon stream, assigns every object to the eta-phi regions whose programmed bounds it falls in, buffers each region's objects for one event in double-buffered two-port SRAM banks, and sends each region's event on four lanes in a fixed 64-cycle slot.
The top level `ebr_top` is L-shaped and holds four instances of one hardened partition, `ebr_partition`, each of which owns two of the eight regions.

<img src="runs/images/008_top_routed.png" width="640" alt="routed top level, M2 to M7: four partitions, the hub with the muon memories, and the notch at the top right">

The design is **not signed off**. The partition is routed to GDS and passes every check of `signoff run` (SIGNOFF PASS, run 007). The top level is routed to GDS with the partitions inside it and has had one full `signoff run` (run 008), which fails on slew, the lane ports' buffers, a 5.3 ps hold miss at one input, the reset synchronizer's place in a scan chain, the gate simulation, clock slew at five `clk_cfg` pins, two M7 spacing markers, and a static drop of 9.2% against 2.0%. The project's own flat timing and boundary skew checks fail too. Each miss stands in `signoff/pending` with its figure and cause.

`make signoff` has not yet been run from a clean checkout in one piece. The levels of runs 007 and 008 were built stage by stage with the committed flow: the partition from placement to GDS in about 75 minutes on 8 threads, the top from synthesis to GDS in about 55 minutes on 8 threads (the sum of its stages, 35 minutes of them detailed routing), and `signoff run` took 8 minutes for the partition and 34 minutes for the top on 8 threads.

## Targets and measured results

Figures come from the run named in `runs/` at the commit that recorded it.

| target | specification | measured | run |
|---|---|---|---|
| clk_core at SS, 0.63 V, 100 C, 5% OCV | 943 ps, setup slack >= 0 | partition +5.2 ps at sign-off; top +12.1 ps at sign-off against the partition's views; flat -29.2 ps on 3 broadcast paths into `u_part0` | 007, 008 |
| hold at FF, 8 ps uncertainty | >= 0 | partition +1.9 ps at sign-off; top -5.3 ps at one input register (`mu_data[54]`); flat -2.2 ps on 6 scan hops inside `u_part3` | 007, 008 |
| throughput | >= 6 objects per cycle | 6.0 (`FIGURE objects_per_cycle`, workload run) | bench |
| first slot after a marker | <= 20 cycles | 11 (`FIGURE first_slot_cycles`) | bench |
| SLVT share | <= 25% of cells | 0% at each level and in total (`make check-targets`) | 007, 008 |
| partition utilization | 52% | 52.0% at synthesis, 52.8% placed, 62.8% routed (11,385 hold buffers on scan hops) | 002, 007 |
| top utilization (L without the notch) | 54% | 53.9% placed, 54.2% routed | 004, 008 |
| channels between partitions | <= 12 um | 11.868 and 11.982 um | 008 |
| pin sides | as the specification's floorplan | pass at both levels | 007, 008 |
| routing layers | partition M1 to M6, top M1 to M7 | partition routed on M2 to M6, top on M2 to M7 | 007, 008 |
| static IR drop | 1.0% partition, 2.0% top | partition VDD 0.920%; top VDD 9.21%, VSS 5.76% | 007, 008 |
| global-route overflow | 0 | partition 0, top 0 | 007, 008 |
| clock skew, latency | registers on a boundary within 30 ps | partition 40.0 ps skew, 276.9 ps latency; across a partition boundary up to 60.8 ps at SS and 64.0 ps at FF | 007, 008 |
| testbench | all runs pass | 12 of 12 on RTL and partition netlist; top gate simulation fails at 0 ns on a partition assertion | bench, 008 |
| mutants | 26 of 30 and 14 of 20 | 28 of 30 and 19 of 20 at each level | 007, 008 |
| coverage | 90% of lines and branches | partition 100% lines and branches; top 100% lines, 99.5% branches | 007, 008 |
| DRC, LVS, routing | clean | partition clean; top LVS pass, DRC 0 markers beyond stock on 292 of 1,458 windows, 2 router markers on M7 | 007, 008 |
| scan | every chain shifts | partition 8 x 1,257 flops, top 9 chains (8 x 5,552 and 74), `make check-scan-*` | 007, 008 |
| sign-off | SIGNOFF PASS at every level | partition SIGNOFF PASS; top FAIL, every miss listed | 007, 008 |

Open items stand with their figures in `signoff/pending`.

## RTL freeze

The RTL is frozen at commit `a1526b3`, with `FIFO_DEPTH` = 10 (`rtl/ebr_pkg.sv`).
Later RTL changes need a reason from a report, a review or a failing test, and CI runs coverage at both levels from here on.

| level | cells at synthesis | outline | utilization |
|---|---|---|---|
| `ebr_partition` | 24,030 (10,056 flops), six 128x64 banks | core 117.342 x 111.24 um (13,053.1 um2), die 117.666 x 111.78 um (13,152.7 um2) | 52.0% at synthesis, 52.8% placed |
| `ebr_top` | 22,222 of its own (19,505 logic cells, 4,265 flops), with four partitions and four 64x64 memories | L in a bounding box of 534.6 x 267.3 um (142,898.6 um2), notch from (267.3, 133.65) to the top right corner, core of the L 105,878.4 um2 | 54% planned, 53.9% placed (run 004) |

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

The project needs the machine's `signoff` command, which is its sign-off, together with OpenROAD and OpenSTA, OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout's Python module (`PYTHON_EXE`) and Python 3.11 or later.
Only SIGNOFF PASS from `signoff` counts as signed off.
The project's own checks (`make own-checks`) cover what the command does not: scan shift through every chain, a four-state simulation after reset, flat timing across the hierarchy, and the targets that it does not measure (utilization of each level, channels, strips and pin sides, SLVT share, clock skew across the levels).

## Use

| command | what it does |
|---|---|
| `make ci` | the test command (about 16 minutes from a clean checkout): documents, sign-off of design, bench, mutants and coverage at both levels, the four-state check, the partition's flow through placement with its own checks, and `signoff run --early` at both levels |
| `make partition-place` | the partition from RTL to a placed database under `build/ebr_partition` |
| `make partition-final` | the partition on from placement through scan stitching, clock tree, routing and fill to GDS (about 75 minutes on 8 threads, most of it detailed routing) |
| `make partition-views` | abstract LEF and Liberty views of the routed partition, one corner a session |
| `make top-place`, `make top-grt` | the top from RTL to a placed database and on to global route with its congestion map, against the partition's views |
| `make top-final` | the top through clock tree, routing and fill to GDS |
| `make top-power-sources` | the top's supply feed points, written into `signoff/ebr_top.power.toml` |
| `make handoff` | the hand-off views of both levels under `build/handoff`: GDS, netlist, SPEF, SDC, and abstract and Liberty for each corner |
| `make own-checks` | the project's own checks, each with the damaged input that it must fail on |
| `make signoff` | every level from its sources to GDS, `signoff run` at each level, and the own checks |
| `make partition-picture`, `make top-picture` | pictures of the routed layouts (M2 to M7) |
| `make top-drop-pictures` | maps of the top's static drop on VDD and VSS from its last sign-off, with partitions and memories outlined |
| `python3 model/make_cases.py` | regenerates `tests/cases/` from the reference model |

A stage is built again when the content of what it reads has changed: its hook scripts, the RTL and constraints, the settings of the level's config that ORFS shows that stage, and for the top the partition's views, scan chain report and GDS.
Each step keeps a stamp of that content under `build/<level>/stamps/`, so a `touch` or a fresh clone over an existing `build/` starts nothing, while an edit to a script, even to a comment, reruns the first step that reads it and every step after it.
A comment in a config file reruns nothing, since settings count by their values, and a build folder without stamps is judged once by file dates, as before.
To run a stage again by hand, remove its results.
