# Lyttelton-EBR

Lyttelton-EBR is the event-buffer router of a collider Level-1 correlator chip, implemented in ASAP7 for a 1.06 GHz core clock.
It takes six sector streams of 64-bit objects and one muon stream, assigns every object to the eta-phi regions whose programmed bounds it falls in, buffers each region's objects for one event in double-buffered two-port SRAM banks, and sends each region's event on four lanes in a fixed 64-cycle slot.
The top level `ebr_top` is L-shaped and holds four instances of one hardened partition, `ebr_partition`, each of which owns two of the eight regions.

<img src="runs/images/013_top_routed.png" width="640" alt="routed top level, M2 to M7: four partitions, the hub with the muon memories, and the notch at the top right">

The design is **not signed off**, and release 1.0 has not been declared.
The partition is routed to GDS and passes every check of `signoff run` (SIGNOFF PASS, run 009).
The top level is routed to GDS with the partitions inside it (run 013), and its `signoff run` passes 25 checks, among them register setup at SS, hold at FF and in the shift mode, port skew, DRC, LVS, routing, drop, crossings and the gate simulation.
It misses output setup on 15 lane ports of `u_part0` by up to 40.7 ps, slew at one lane port buffer of `u_part1` (355.0 ps against 320 ps) and clock slew at four `clk_cfg` pins (61.5 ps against 60 ps at TT). Its `levels` check failed only because run 013 was built in a folder without the partition's sign-off of run 009, which that check looks for.
The project's own flat timing fails on the same lanes (-32.2 ps), and boundary skew at SS (53.4 ps against 30 ps) and partition utilization (58.1%) stay over their targets.
Each miss stands in `signoff/pending` with its figure, cause and the attempts made.

Revision B (the late arbitration change) is an RTL patch, an ECO stage on the routed partition with its equivalence proof, scan check and disturbance check, its own sign-off configurations at both levels and the hand-off of both revisions. Its ECO (run 011) now routes in the database from the flow's global routes and was still in detailed routing when recorded, so no Revision B layout is checked or signed off; Revision B's top was last built and signed off on run 010's top with the ECO's earlier, unclean partition (SIGNOFF FAIL).

`make signoff` has not yet been run from a clean checkout in one piece. Runs 009 and 013 were built with the committed flow on 8 threads: the partition from synthesis to GDS in about 75 minutes, the top from its floorplan to GDS in 43 minutes, and `signoff run` took 11 minutes for the partition and 43 minutes for the top on 5 threads.

## Targets and measured results

Figures come from the run named in `runs/` at the commit that recorded it.

| target | specification | measured | run |
|---|---|---|---|
| clk_core at SS, 0.63 V, 100 C, 5% OCV | 943 ps, setup slack >= 0 | partition +15.4 ps at sign-off; top +28.8 ps on register paths, -40.7 ps on 15 lane ports of `u_part0` (470 ps output budget); flat -32.2 ps on the same lanes | 009, 013 |
| hold at FF, 8 ps uncertainty | >= 0 | partition +0.2 ps; top +5.8 ps at FF and +24.3 ps at SS, shift mode passes; flat +0.2 ps | 009, 013 |
| throughput | >= 6 objects per cycle | 6.0 (`FIGURE objects_per_cycle`, workload run) | bench |
| first slot after a marker | <= 20 cycles | 11 (`FIGURE first_slot_cycles`) | bench |
| SLVT share | <= 25% of cells | 0% at each level and in total (`make check-targets`) | 009, 013 |
| partition utilization | 52%, 50 to 55% after routing | 52.0% at synthesis, 55% at the tree, 58.1% routed (1,845 hold buffers, from 11,385 in run 007) | 009 |
| top utilization (L without the notch) | 54% | 54.4% routed | 013 |
| cells | partition about 24,000, top about 16,000 of its own (corrected to 22,000) | partition 24,030 at synthesis, 28,973 placed; top 22,222 of its own at synthesis, 28,961 placed | 009, 013 |
| channels between partitions | <= 12 um | 11.868 and 11.982 um | 013 |
| pin sides | as the specification's floorplan | pass at both levels | 009, 013 |
| routing layers | partition M1 to M6, top M1 to M7 | partition routed on M2 to M6, top on M2 to M7 | 009, 013 |
| static IR drop | 1.0% partition, 2.0% top | partition VDD 0.920%; top VDD 1.30%, VSS 1.79% | 009, 013 |
| global-route overflow | 0 | partition 0, top 0 | 009, 013 |
| clock skew, latency | port skew 47.2 ps; registers on a boundary within 30 ps | partition 43.7 ps skew, 273.5 ps latency; top port skew 17.0 ps at SS; across a partition boundary 53.4 ps at SS and 21.1 ps at FF | 009, 013 |
| clock slew | 60 ps at TT | partition passes; top 61.5 ps at four `clk_cfg` pins | 009, 013 |
| testbench | all runs pass | 12 of 12 on RTL and netlists at both levels | 009, 013 |
| mutants | 26 of 30 and 14 of 20 | pass at each level | 009, 013 |
| coverage | 90% of lines and branches | partition 100% lines and branches; top 100% lines, 99.5% branches | 009, 013 |
| DRC, LVS, routing | clean | clean at both levels (DRC: no marker beyond a stock block's) | 009, 013 |
| scan | every chain shifts | partition 8 x 1,257 flops, top 9 chains (7 x 5,552, 5,551 and 74), `make check-scan-*` | 009, 013 |
| sign-off | SIGNOFF PASS at every level | partition SIGNOFF PASS; top FAIL, every miss listed | 009, 013 |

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
| `doc/` | specification, interface, design review, verification and the integration notes for the chip, in reStructuredText |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command, which is its sign-off, together with OpenROAD and OpenSTA, OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout's Python module (`PYTHON_EXE`) and Python 3.11 or later.
Only SIGNOFF PASS from `signoff` counts as signed off.
The project's own checks (`make own-checks`) cover what the command does not: scan shift through every chain, a four-state simulation after reset, flat timing across the hierarchy, and the targets that it does not measure (utilization of each level, channels, strips and pin sides, SLVT share, clock skew across the levels).

## Use

| command | what it does |
|---|---|
| `make ci` | the test command (about 13 minutes from a clean checkout): documents, sign-off of design, bench, mutants and coverage at both levels, the four-state check, the partition's flow through placement with its own checks, and `signoff run --early` at both levels |
| `make partition-place` | the partition from RTL to a placed database under `build/ebr_partition` |
| `make partition-final` | the partition on from placement through scan stitching, clock tree, routing and fill to GDS (about 75 minutes on 8 threads, most of it detailed routing) |
| `make partition-views` | abstract LEF and Liberty views of the routed partition, one corner a session |
| `make top-place`, `make top-grt` | the top from RTL to a placed database and on to global route with its congestion map, against the partition's views |
| `make top-final` | the top through clock tree, routing and fill to GDS |
| `make revision-b-sources` | a copy of the RTL, bench and model with Revision B's patches applied, under `build/revision_b` |
| `make partition-b-views` | abstract LEF and Liberty views of Revision B's routed partition, one corner a session, beside its database |
| `make top-b` | Revision B's top in `build/ebr_top_b`: Revision A's routed top with its GDS merged again with Revision B's partition |
| `make signoff-top-b` | `signoff run` of Revision B's top (`signoff/ebr_top_b.toml`) into `build/signoff_top_b` |
| `make check-flat-timing-b` | flat timing of Revision B's top with Revision B's partition netlist and SPEF, in `build/check_flat_b` |
| `make top-views` | abstract LEF and Liberty views of Revision A's routed top, one corner a session |
| `make top-b-views` | the same views of Revision B's top, whose arcs pass through Revision B's partition views |
| `make top-power-sources` | the top's supply feed points, written into `signoff/ebr_top.power.toml` |
| `make handoff` | both revisions of both levels under `build/handoff/revision_a` and `revision_b`, the revision in every file name: database, GDS, netlist, abstract, Liberty and SPEF for each corner, SDC for each mode, and a SHA-256 manifest |
| `make own-checks` | the project's own checks, each with the damaged input that it must fail on |
| `make signoff` | every level of both revisions from its sources to GDS, `signoff run` at each level, the hand-off of both revisions, and the own checks; steps that do not wait on each other run side by side (at most three, within 15 threads), and each leaves its exit status in `build/signoff_steps` |
| `make partition-picture`, `make top-picture` | pictures of the routed layouts (M2 to M7) |
| `make top-drop-pictures` | maps of the top's static drop on VDD and VSS from its last sign-off, with partitions and memories outlined |
| `make partition-b ECO_START=PATH` | Revision B's partition as an ECO on the routed partition at PATH (by default `build/ebr_partition`'s), under `build/ebr_partition_b`, with its equivalence proof, scan and disturbance checks, the failing cases of the last two, and `signoff run` (the detailed route alone took over 2 hours on 4 threads) |
| `python3 model/make_cases.py` | regenerates `tests/cases/` from the reference model |

A stage is built again when the content of what it reads has changed: its hook scripts, the RTL and constraints, the settings of the level's config that ORFS shows that stage, and for the top the partition's views, scan chain report and GDS.
Each step keeps a stamp of that content under `build/<level>/stamps/`, so a `touch` or a fresh clone over an existing `build/` starts nothing, while an edit to a script, even to a comment, reruns the first step that reads it and every step after it.
A comment in a config file reruns nothing, since settings count by their values, and a build folder without stamps is judged once by file dates, as before.
To run a stage again by hand, remove its results.
