# Lyttelton-EBR

Lyttelton-EBR is the event-buffer router of a collider Level-1 correlator chip, implemented in ASAP7 for a 1.06 GHz core clock.
It takes six sector streams of 64-bit objects and one muon stream, assigns every object to the eta-phi regions whose programmed bounds it falls in, buffers each region's objects for one event in double-buffered two-port SRAM banks, and sends each region's event on four lanes in a fixed 64-cycle slot.
The top level `ebr_top` is L-shaped and holds four instances of one hardened partition, `ebr_partition`, each of which owns two of the eight regions.

## Release 1.1 (in progress)

<img src="runs/images/021_top_routed.png" width="640" alt="routed top level of run 021, M2 to M7: four partitions, the hub with the muon memories, and the notch at the top right">

Release 1.1's partition plans three structures that the tools had grown on their own: each FIFO entry's 65 registers in four leaves of at most 17, each under a BUFx4f, beneath the entry's clock gate made an ICGx4; a scan enable tree planned by location; and INVx3 behind the broadcast registers.
Its top has two RTL repairs.
The register port holds a request's fields from the edge that first samples `cfg_req` high until the transfer ends, so that a request cut off by `rst_cfg_n` is forwarded as sampled or not at all.
The muon lane data register clears in reset with its valid flag, so that a lane that is not valid carries 0.
The new run `resets_dropped` shows both, and it fails on the RTL before the repairs.
The top's flow plans a repeater on each of muon list 3's read data nets, keeps the part of the strip's foot beside the notch free of cells so that the feed legs into `u_part1` keep within the slew limit, and keeps the kit's SLVT cells for its routed boundary skew trim, which now moves the leaf buffers of the top's boundary registers before the partitions' branches.
The Liberty views of both levels carry the 5% derate in their setup and hold arcs, on each clock.

Run 020 built the partition and Revision B's partition from an empty `build/`, and run 021 built the top on that build from global placement on (the runs' records in `runs/` give the commits).
Every level of both revisions passes `signoff run` (SIGNOFF PASS): the partition (28 checks), Revision B's partition (29), the top (29) and Revision B's top (29).
The project's flat timing passes on both tops, and its check of the skew across the partition boundaries passes for the first time: 27.3 ps at SS and 18.7 ps at FF on the top, 27.2 ps and 17.6 ps on Revision B's top, against 30 ps.
`make own-checks` passes (OWN CHECKS PASS), Revision B's own checks fail only on its partition's utilization, and `make handoff` wrote both revisions of both levels (HANDOFF PASS, 61 files), with the top's views derated in their setup and hold arcs.
Release 1.1 is **not declared**: it was built one step at a time on one build, not by one `make signoff` from a clean checkout, Revision B's partition uses 55.004% of its core against 55%, and `signoff run --release` has not been run.

| figure (sign-off) | release 1.0 (run 017) | release 1.1 (runs 020 and 021) |
|---|---|---|
| partition: utilization of the core | 58.1% (5,835.5 um2 of cells) | 54.9% (5,417.1 um2); Revision B 55.004%, over the target by 0.5 um2 |
| partition: clock buffers | 1,404 BUFx12, 327.5 um2 | 801 (480 BUFx4f, 321 BUFx12), 130.9 um2 (run 019) |
| partition: clock latency, skew, port skew | 271.5 ps, 41.5 ps, 24.0 ps | 266.1 ps, 43.6 ps, 22.7 ps |
| partition: clock edge at TT (limit 60 ps) | 24.7 ps | 46.6 ps |
| partition: setup at SS, hold at FF | +4.3 ps, +3.0 ps | +46.9 ps, +2.3 ps; Revision B +48.2 ps, +4.2 ps |
| partition: power at TT | 56.25 mW | 56.03 mW |
| top: setup at SS, hold at FF | +32.4 ps, +4.6 ps | +32.3 ps, +3.4 ps; Revision B +32.8 ps, +3.4 ps |
| top: worst data slew at SS (limit 320 ps) | not kept | 295.8 ps, at `u_part1/brd_data[319]` |
| top: static drop (limit 2%) | 1.65% | 1.53% (VDD), 1.50% (VSS) |
| top: port skew at SS, clock edge at TT | 26.2 ps, 25.3 ps | 22.7 ps, 33.1 ps |
| top: power at TT | 273.7 mW | 272.6 mW |
| skew across a partition boundary at SS (flat, limit 30 ps) | 30.4 ps | 27.3 ps (Revision B 27.2 ps); 18.7 ps at FF |
| flat timing: setup at SS, hold at FF | +4.3 ps, +3.9 ps | +38.2 ps, +2.3 ps |
| mutants | 28 of 30, 19 of 20 at each level | partition 29 of 30, 20 of 20 (Revision B 29 of 30, 19 of 20); top 28 of 30, 19 of 20 (Revision B 27 of 30, 18 of 20) |

Open, with their figures in the runs' records:

- Revision B's partition uses 55.004% of its core, 0.5 um2 over the target.
- The feed legs into `u_part1` still detour: 40.6 mm of wire for the 29.8 mm between the ends of the 397 legs, 171 of them over 1.3 times their distance; the worst reads 295.8 ps at SS, 24 ps inside the limit.
- The views' clock-to-output delays carry no derate (325.8 ps in the partition's view for `lane_select` at SS, 342.6 ps in derated timing of the routed partition). The setup and hold arcs of both levels are derated.
- Revision B's mutation check leaves mutants alive in the bank arbiter that it changes (11, 100 and 108 at the top, 104 at the partition), listed in the verification notes without a better test yet.

The final stage's wide-wire reroute (`eco/retired/reroute_eco.tcl` and `eco/retired/slew_check.tcl`), which run 020 tried on the feed leg and which read 362.6 ps, is no longer part of the flow; it runs from `flow/ebr_top/` at commit `4d57d95`.

## Release 1.0

Run 017 is the first `make signoff` from a clean checkout in one piece: commit `46d5f7d`, an empty `build/`, the committed thread counts (partition flow 8, top flow 6, Revision B's ECO 8), 225.5 minutes from the first step to the last.
Every level of both revisions passes `signoff run` (SIGNOFF PASS): the partition (28 checks), the top (29), Revision B's partition and Revision B's top, `make handoff` wrote both revisions of both levels (HANDOFF PASS), and the flat timing, scan shift and four-state checks pass.
**Release 1.0** is the design that run 017 built from commit `46d5f7d`: the layouts, sign-off reports and hand-off views of both revisions that `make signoff` writes from that commit, which rebuilds them.
It is **not signed off**: registers on the two sides of a partition boundary are up to 30.4 ps apart at SS against 30 ps (28.4 ps at FF passes), and the partition's core is 58.1% used against 50 to 55%.
`signoff run --release` has not been run for it.

Revision B (the late arbitration change) is an RTL patch, an ECO stage on the routed partition with its equivalence proof, scan check and disturbance check, its own sign-off configurations at both levels and the hand-off of both revisions.
Its ECO places each `owed` flop as an SDFHx4: it routes without violations and passes sign-off with +4.1 ps of setup at SS and +3.2 ps of hold at FF, and its equivalence proof, scan shift and disturbance check (138 cells added, none moved) pass.

## Targets and measured results

Figures come from the run named in `runs/` at the commit that recorded it.
Run 017 rebuilt the layouts of runs 015 and 016 unchanged from a clean checkout, and the figures marked 017 are its own readings.
The table describes release 1.0; release 1.1's figures (runs 020 and 021) stand in its table above.

| target | specification | measured | run |
|---|---|---|---|
| clk_core at SS, 0.63 V, 100 C, 5% OCV | 943 ps, setup slack >= 0 | partition +4.3 ps at sign-off; top +32.4 ps on register paths and +43.5 ps at the lane ports (470 ps output budget); flat +4.3 ps; Revision B partition +4.1 ps, top +32.4 ps (lanes +43.2 ps) | 017 |
| hold at FF, 8 ps uncertainty | >= 0 | partition +3.0 ps; top +4.6 ps, shift mode passes; flat +3.9 ps; Revision B partition +3.2 ps, top +4.6 ps | 017 |
| throughput | >= 6 objects per cycle | 6.0 (`FIGURE objects_per_cycle`, workload run) | 017 (sign-off's bench) |
| first slot after a marker | <= 20 cycles | 11 (`FIGURE first_slot_cycles`) | 017 (sign-off's bench) |
| SLVT share | <= 25% of cells | 0% at each level and in total (`make check-targets`) | 017 |
| partition utilization | 52%, 50 to 55% after routing | 52.0% at synthesis, 55% at the tree, 58.1% routed (1,642 hold buffers, from 11,385 in run 007); missed | 015, 017 |
| top utilization (L without the notch) | 54%, 52 to 56% | 54.4% routed | 017 |
| cells | partition about 24,000, top about 16,000 of its own (corrected to 22,000) | partition 24,030 at synthesis, 28,844 placed; top 22,222 of its own at synthesis, 28,805 routed | 015, 017 |
| channels between partitions | <= 12 um | 11.868 and 11.982 um | 017 |
| pin sides | as the specification's floorplan | pass at both levels | 017 |
| routing layers | partition M1 to M6, top M1 to M7 | partition routed on M2 to M6, top on M2 to M7 | 017 |
| static IR drop | 1.0% partition, 2.0% top | partition 0.921%; top 1.65% | 017 |
| global-route overflow | 0 | partition 0, top 0 | 017 |
| clock skew, latency | port skew 47.2 ps; registers on a boundary within 30 ps | partition 41.5 ps skew, 271.5 ps latency; top port skew 26.2 ps at SS (38.7 ps at FF); across a partition boundary 30.4 ps at SS (missed) and 28.4 ps at FF | 017 |
| clock slew | 60 ps at TT | partition 24.7 ps; top 25.3 ps | 017 |
| testbench | all runs pass | sign-off's bench check: 15 of 15 items at the partition, 16 of 16 at the top, on RTL and netlists | 015 |
| mutants | 26 of 30 and 14 of 20 | 28 of 30 and 19 of 20 at each level | 017 |
| coverage | 90% of lines and branches | partition 100% lines and branches; top 100% lines, 99.5% branches | 017 |
| DRC, LVS, routing | clean | clean at both levels (DRC: no marker beyond a stock block's) | 017 |
| scan | every chain shifts | partition 8 x 1,257 flops, top 9 chains (7 x 5,552, 5,551 and 74), `make check-scan-*` | 017 |
| sign-off | SIGNOFF PASS at every level | SIGNOFF PASS at the partition (28 checks), the top (29 checks), Revision B's partition and Revision B's top | 017 |

Open items stand with their figures in `signoff/pending`: skew across a partition boundary and the partition's utilization, both the project's own targets.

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
| `make ci` | the test command (15 minutes from a clean checkout in run 016's CI, with other runs on the machine): documents, sign-off of design, bench, mutants and coverage at both levels, the four-state check, the partition's flow through placement with its own checks, and `signoff run --early` at both levels |
| `make partition-place` | the partition from RTL to a placed database under `build/ebr_partition` |
| `make partition-final` | the partition on from placement through scan stitching, clock tree, routing and fill to GDS (about 75 minutes on 8 threads, most of it detailed routing) |
| `make partition-views` | abstract LEF and Liberty views of the routed partition, one corner a session, each with a table of the clock arrival at the registers behind each port bus, which the top's tree aims at |
| `make top-place`, `make top-grt` | the top from RTL to a placed database and on to global route with its congestion map, against the partition's views |
| `make top-final` | the top through clock tree, routing and fill to GDS |
| `make revision-b-sources` | a copy of the RTL, bench and model with Revision B's patches applied, under `build/revision_b` |
| `make partition-b-views` | abstract LEF and Liberty views of Revision B's routed partition, one corner a session, beside its database |
| `make top-b` | Revision B's top in `build/ebr_top_b`: Revision A's routed top with its GDS merged again with Revision B's partition |
| `make signoff-top-b` | `signoff run` of Revision B's top (`signoff/ebr_top_b.toml`) into `build/signoff_top_b` |
| `make check-flat-timing-b` | flat timing of Revision B's top with Revision B's partition netlist and SPEF, in `build/check_flat_b` |
| `make own-checks-b` | Revision B's own checks: its flat timing, then its targets (utilization, floorplan, SLVT share, skew across the boundaries) in `build/check_targets_b` |
| `make top-views` | abstract LEF and Liberty views of Revision A's routed top, one corner a session |
| `make top-b-views` | the same views of Revision B's top, whose arcs pass through Revision B's partition views |
| `make top-power-sources` | the top's supply feed points, written into `signoff/ebr_top.power.toml` |
| `make handoff` | both revisions of both levels under `build/handoff/revision_a` and `revision_b`, the revision in every file name: database, GDS, netlist, abstract, Liberty and SPEF for each corner with the table of clock insertion at the port registers, SDC for each mode, and a SHA-256 manifest |
| `make own-checks` | the project's own checks, each with the damaged input that it must fail on |
| `make signoff` | every level of both revisions from its sources to GDS, `signoff run` at each level, the hand-off of both revisions, and the own checks; steps that do not wait on each other run side by side (at most three, within 15 threads), and each leaves its exit status in `build/signoff_steps` (225.5 minutes from a clean checkout in run 017) |
| `make partition-picture`, `make top-picture` | pictures of the routed layouts (M2 to M7) |
| `make top-drop-pictures` | maps of the top's static drop on VDD and VSS from its last sign-off, with partitions and memories outlined |
| `make partition-b ECO_START=PATH` | Revision B's partition as an ECO on the routed partition at PATH (by default `build/ebr_partition`'s), under `build/ebr_partition_b`, with its equivalence proof, scan and disturbance checks, the failing cases of the last two, and `signoff run` (the detailed route took 80 minutes on 8 threads in run 016) |
| `python3 model/make_cases.py` | regenerates `tests/cases/` from the reference model |

A stage is built again when the content of what it reads has changed: its hook scripts, the RTL and constraints, the settings of the level's config that ORFS shows that stage, and for the top the partition's views, scan chain report and GDS.
Each step keeps a stamp of that content under `build/<level>/stamps/`, so a `touch` or a fresh clone over an existing `build/` starts nothing, while an edit to a script, even to a comment, reruns the first step that reads it and every step after it.
A comment in a config file reruns nothing, since settings count by their values, and a build folder without stamps is judged once by file dates, as before.
To run a stage again by hand, remove its results.
