Runs
====

Each row is one run of the flow at full size.
Slack figures before routing rest on estimated parasitics and ideal clocks, and the macros' typical-only timing carries a 10% derate, so every figure here is an estimate until sign-off extracts the routed layout.
A record of each run that decided something stands beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - setup WNS / TNS at SS
     - hold WNS at FF
     - global-route overflow
     - DRC
     - area (cells and macros, um2) and utilization
     - record
   * - 001
     - ebr_partition
     - detailed placement
     - +36.4 ps / 0
     - -16.5 ps (before the tree)
     - not run
     - not run
     - 6,013 at synthesis, 52.8% placed
     - FIFO depth 8 gives 21,432 placed cells; depth set to 10
   * - 002
     - ebr_partition
     - detailed placement, timing views
     - +26.5 ps / 0
     - -16.3 ps (before the tree)
     - not run
     - not run
     - 6,787 at synthesis, 52.8% placed
     - outline derived again at depth 10, pin registers within 14 um
   * - 003
     - ebr_top
     - global route
     - -486.5 ps / -1,053,830 ps
     - not judged
     - 16,245
     - not run
     - 3,314 of the top's own cells at synthesis, 54.3% placed
     - first L against a depth-8 abstract; unbuffered scan_en and nets across the partitions
   * - 004
     - ebr_top
     - global route
     - +123.7 ps / 0 placed, +85.1 ps at global route
     - not judged
     - 8,226
     - not run
     - 3,562 of the top's own cells placed, 53.9%
     - L derived again on the depth-10 abstract; scan_en held and buffered; overflow from lanes of ``u_part0``
   * - 005
     - ebr_partition
     - GDS, full sign-off (FAIL: slew, IR drop, record)
     - +14.5 ps / 0 routed (+0.4 ps after the tree, -4.7 ps / -50.5 ps at global route)
     - +5.2 ps routed (+7.4 ps after the tree, +9.9 ps at global route)
     - 0
     - 0 (router), 0 beyond stock (sign-off)
     - 6,376 of cells, 62.2% routed
     - 8 chains of 1,257 flops, bank clock pins on their own leaf buffers, 11,210 hold buffers
   * - 006
     - ebr_partition
     - ECO on the routed partition, stopped in detailed route
     - not measured (+14.9 ps / 0 at sign-off before the ECO)
     - not measured (+5.2 ps before the ECO)
     - not reported
     - about 1,200 router violations after 2 iterations (M1 and M2 spacing)
     - 4 buffers added and 2 moved in the attempt; files of run 005 unchanged
     - scan enable split, repeaters on two AOI22x1 nets, two bank clock buffers off the weak VDD rail
   * - 007
     - ebr_partition
     - GDS, full sign-off (PASS)
     - +5.2 ps / 0 routed (-12.2 ps / -930.4 ps at global route)
     - +1.9 ps routed (+9.9 ps at global route)
     - 0
     - 0 (router), 0 beyond stock (sign-off)
     - 6,443 of cells, 62.8% routed
     - fanout limit and slew margin in repair, bank clock buffers off the shared rail; no ECO needed
   * - 008
     - ebr_top
     - GDS, full sign-off (FAIL, every miss in ``signoff/pending``)
     - +12.1 ps / 0 at sign-off (+1.8 ps at global route); flat -29.2 ps / -72.2 ps
     - -5.3 ps at one input (sign-off); flat -2.2 ps inside ``u_part3``
     - 0
     - 2 (router, M7 pins beside straps), 0 beyond stock (sign-off, 292 of 1,458 windows)
     - 3,742 of the top's own cells, 54.2% of the L routed
     - scan chains through the partitions, lane pins of ``u_part0`` below ``u_part2``, band repeaters round ``u_part3``; drop 9.21%
   * - 009
     - ebr_partition
     - GDS, full sign-off (PASS)
     - +15.4 ps / 0 routed (-2.0 ps / -6.7 ps at global route)
     - +0.2 ps routed (+6.0 ps at global route)
     - 0
     - 0 (router), 0 beyond stock (sign-off)
     - 5,833 of cells, 58.1% routed
     - scan chains reordered by clock leaf, kit hold buffers and 6 ps margin: 1,845 hold buffers in place of 11,385
   * - 010
     - ebr_top
     - GDS, full sign-off (FAIL, every miss in ``signoff/pending``)
     - -59.1 ps on 94 lane ports at sign-off (-5.2 ps at global route); flat -109.1 ps
     - -0.8 ps at one memory pin (sign-off); -34.7 ps on ``scan_en`` in the shift mode
     - 0
     - 0 (router), 0 beyond stock (sign-off), LVS pass
     - 54.5% of the L routed
     - views at the slew limit with derates, lane port buffers, partition clock branches, denser grid; the repair on extracted wires left out after its detailed route broke the routing check
   * - 011
     - ebr_partition, Revision B
     - ECO on run 009's routed partition, detailed route (recorded at its seventh pass)
     - not measured
     - not measured
     - not run (the flow's global routes, the patch's nets routed again)
     - 3 router markers after 6 passes
     - 138 cells added to run 009's 5,833 of cells
     - every signal net routed again from its global route after the kept wires failed to converge; owed flops in six chains
   * - 012
     - ebr_top
     - GDS, sign-off stopped in DRC (GDS merged with a stale technology file)
     - register paths pass; -37.3 ps on 42 lane ports at sign-off (+29.4 ps at global route)
     - passes, shift mode included
     - 0
     - 0 (router); DRC and LVS not judged
     - 54.4% of the L routed
     - feed repeaters, lane repeaters round ``u_part2``, clock repeater under ``u_part3``; VSS drop 2.26% at the feed's foot
   * - 013
     - ebr_top
     - GDS, full sign-off (FAIL, every miss in ``signoff/pending``)
     - +28.8 ps on register paths; -40.7 ps / -214.8 ps on 15 lane ports at sign-off; flat -32.2 ps
     - +5.8 ps at FF; flat +0.2 ps
     - 0
     - 0 (router), 0 beyond stock (sign-off), LVS pass
     - 54.4% of the L routed
     - stronger lane repeaters, feed repeaters off the notch's corner; port skew 17.0 ps, drop 1.30% and 1.79%
   * - 014
     - ebr_top
     - global route (stopped)
     - not reached
     - not reached
     - 16 at two partition corners
     - not run
     - not run
     - repeaters beside the lane pins in the channel under ``u_part0``; its changes are not in the flow (see the record of run 013)
   * - 015
     - ebr_partition
     - GDS, full sign-off (PASS)
     - +4.3 ps / 0 at sign-off
     - +3.0 ps at sign-off (-2.2 ps on one scan hop before the flavour repair)
     - 0
     - 0 (router), 0 beyond stock (sign-off)
     - 5,835.5 of cells, 58.1% routed
     - lane port buffers BUFx6f with 30 fF on the lane pins; hold repair by the launching register's flavour on the routed partition
   * - 015
     - ebr_top
     - GDS, full sign-off (PASS)
     - +22.7 ps / 0 at sign-off, lanes +65.1 ps; flat +4.3 ps
     - +4.6 ps at sign-off; flat +3.8 ps at FF, shift mode passes
     - 0
     - 0 (router), 0 beyond stock (sign-off), LVS pass
     - 54.4% of the L routed
     - against run 015's partition; ``clk_cfg`` leaves amid their sinks; slew repair by the driver's flavour on the routed top; boundary skew 60.2 ps at SS
   * - 016
     - ebr_partition_b
     - GDS, full sign-off (PASS)
     - +4.1 ps / 0 at sign-off
     - +3.2 ps at sign-off
     - 0 (incremental)
     - 0 (router), 0 beyond stock (sign-off), LVS pass
     - 5,849.8 of cells, 138 added, 18 removed, none moved
     - Revision B's ECO on run 015's partition with each ``owed`` flop an SDFHx4 (-36.8 ps with SDFHx1 in run 015); setup repair by flavour in the final stage, which found nothing to repair
   * - 016
     - ebr_top
     - GDS, full sign-off (PASS)
     - +32.4 ps / 0 at sign-off, lanes +43.5 ps; flat +4.3 ps
     - +4.6 ps at sign-off; flat +3.9 ps at FF, shift mode passes
     - 0
     - 0 (router), 0 beyond stock (sign-off), LVS pass
     - 54.4% of the L routed
     - from run 015's placement: each partition's clock branch aimed at its boundary registers with the views' insertion tables (one delay buffer each), flavour trim once routed (no swap); boundary skew 30.4 ps at SS, from 60.2
   * - 016
     - ebr_top
     - final stage (stopped in the slew repair)
     - +10.8 ps in the repair's analysis
     - +4.4 ps in the repair's analysis
     - 0
     - 0 (router)
     - not measured
     - second top, each branch aimed 13 ps early; the trim made two branch buffers RVT (27.1 to 29.2 ps by the tables), and ``u_part1/brd_data[282]`` read 364.7 ps of slew at SS behind a feed repeater 103 um away; not taken
   * - 016
     - ebr_top_b
     - GDS, full sign-off (PASS)
     - +32.4 ps / 0 at sign-off, lanes +43.2 ps
     - +4.6 ps at sign-off
     - 0
     - 0 (router), 0 beyond stock (sign-off), LVS pass
     - as run 016's top
     - run 016's top with Revision B's partition GDS and views
   * - 017
     - ebr_partition
     - GDS, full sign-off (PASS)
     - +4.3 ps / 0 at sign-off
     - +3.0 ps at sign-off
     - 0
     - 0 (router), 0 beyond stock (sign-off), LVS pass
     - 58.1% of the core routed
     - ``make signoff`` from a clean checkout of ``46d5f7d`` (flow on 8 threads, 84 minutes to GDS and views); the same DEF and netlist as run 015
   * - 017
     - ebr_top
     - GDS, full sign-off (PASS)
     - +32.4 ps / 0 at sign-off, lanes +43.5 ps; flat +4.3 ps
     - +4.6 ps at sign-off; flat +3.9 ps at FF, shift mode passes
     - 0
     - 0 (router), 0 beyond stock (sign-off), LVS pass
     - 54.4% of the L routed
     - the same clean run (flow on 6 threads, 63 minutes from RTL to GDS); the same DEF and netlist as run 016's top; boundary skew 30.4 ps at SS
   * - 017
     - ebr_partition_b
     - GDS, full sign-off (PASS)
     - +4.1 ps / 0 at sign-off
     - +3.2 ps at sign-off
     - 0 (incremental)
     - 0 (router), 0 beyond stock (sign-off), LVS pass
     - 58.2% of the core routed
     - the same clean run (ECO on 8 threads, 78 minutes); the same DEF and netlist as run 016's ECO
   * - 017
     - ebr_top_b
     - GDS, full sign-off (PASS)
     - +32.4 ps / 0 at sign-off, lanes +43.2 ps
     - +4.6 ps at sign-off
     - 0
     - 0 (router), 0 beyond stock (sign-off), LVS pass
     - as run 017's top
     - the same clean run
   * - 017
     - ebr_top
     - GDS (trial, no sign-off)
     - -7.5 ps after the trim in the flow's analysis
     - -4.1 ps after the trim in the flow's analysis
     - 0
     - 0 (router)
     - not measured
     - trial 1: ``u_part1``'s feed repeaters on 50 um of rows, each branch aimed 13 ps early; worst feed slew 275.5 ps (298.6 ps in run 016), floor of the boundary skew 31.4 ps by the tables; not taken
   * - 017
     - ebr_top
     - GDS (trial, no sign-off)
     - -20.2 ps at ``lane0_data[121]`` in the flow's final report
     - -6.5 ps after the trim in the flow's analysis
     - 0
     - 0 (router)
     - not measured
     - trial 2: trial 1's placement, 111 early clock leaves of the top's boundary registers delayed (spread 38.4 to 11.6 ps estimated); floor 22.8 ps routed, but two branches 9 to 15 ps past their aim and the later partition clocks cost the lanes; not taken
   * - 018
     - ebr_partition
     - GDS and views (stopped before its sign-off ended)
     - +50.6 ps / 0 in the flow's final report
     - +2.8 ps in the flow's final report
     - 0
     - not judged
     - 54.8% of the core routed
     - ``make signoff`` of ``8d59415``: one BUFx16f under each entry clock gate, a planned scan enable tree, INVx3 behind the broadcast registers; register clock edges up to 159.0 ps at TT (limit 60 ps), and the scan enable buffers named as their nets, which no netlist reader takes; stopped
   * - 019
     - ebr_partition
     - GDS, full sign-off (PASS)
     - +46.9 ps / 0 at sign-off
     - +2.3 ps at sign-off
     - 0
     - 0 (router), 0 beyond stock (sign-off), LVS pass
     - 54.9% of the core routed
     - ``make signoff`` of ``6838615`` on run 018's build: four BUFx4f leaves under an ICGx4 for each entry; 801 clock buffers (1,404), clock edge 46.6 ps at TT, latency 266.1 ps
   * - 019
     - ebr_partition_b
     - GDS, full sign-off (PASS)
     - +48.2 ps / 0 at sign-off
     - +4.2 ps at sign-off
     - 0 (incremental)
     - 0 (router), 0 beyond stock (sign-off), LVS pass
     - 55.004% of the core routed (over 55% by 0.5 um2)
     - the same run; equivalence, scan and disturbance checks pass
   * - 019
     - ebr_top
     - detailed route; final stage stopped in the slew repair
     - -0.1 ps after the trim in the flow's analysis
     - +1.0 ps after the trim in the flow's analysis
     - 0
     - 0 (router)
     - not measured
     - the same run with SLVT cells for the routed trim (``4c9f2a6``): branches 15 to 28 ps later than estimated at the tree, trimmed to 36.5, 23.2, 28.0 and 27.5 ps by the tables; two muon read-data pins at 372.0 and 379.6 ps at SS that no flavour swap repairs
   * - 019
     - ebr_top
     - GDS (trial, no sign-off)
     - -3.03 ps in the flow's final report; flat timing fails in shift mode at SS (-454.4 ps)
     - -0.0 ps after the trim in the flow's analysis
     - 0
     - 0 (router)
     - not measured
     - run 019's top with 265 small buffers on nets over 100 um made BUFx6f at global route: no slew miss left; boundary skew by the tables 36.5, 24.1, 27.7 and 27.1 ps; not taken
   * - 020
     - ebr_partition
     - GDS, full sign-off (PASS)
     - +46.9 ps / 0 at sign-off
     - +2.3 ps at sign-off
     - 0
     - 0 (router), 0 beyond stock (sign-off), LVS pass
     - 54.9% of the core routed
     - run 019's partition built from an empty folder on a new machine, every sign-off figure as in run 019; 29 of 30 and 20 of 20 mutants with ``resets_dropped``
   * - 020
     - ebr_partition_b
     - GDS, full sign-off (PASS)
     - +48.2 ps / 0 at sign-off
     - +4.2 ps at sign-off
     - 0 (incremental)
     - 0 (router), 0 beyond stock (sign-off), LVS pass
     - 55.004% of the core routed (over 55% by 0.5 um2)
     - the same run; equivalence, scan and disturbance checks pass (138 cells added, none moved)
   * - 020
     - ebr_top
     - detailed route; final stage stopped (six attempts)
     - +24.2 ps after the trim in the flow's analysis
     - -0.9 ps after the trim in the flow's analysis, against the flow's 18 ps at the memories (8 ps in the constraints)
     - 0
     - 0 (router)
     - not measured
     - register port and muon lane repairs; muon list 3's read data under 140 ps at global route with planned repeaters; global route first stopped at a repair buffer in the channel left of ``u_part2`` (DPL-0036); a feed leg into ``u_part1`` at 350.3 ps at SS, and the wide-wire reroute of the final stage stopped on Rect Only markers, missing fill settings and SLVT fill, and then read 362.6 ps on the leg; boundary skew by the tables 27.1, 26.2, 27.4 and 26.6 ps
   * - 021
     - ebr_top
     - GDS, full sign-off (PASS)
     - +32.3 ps / 0 at sign-off
     - +3.4 ps at sign-off
     - 0
     - 0 (router), 0 beyond stock (sign-off), LVS pass
     - 54.4% of the L routed
     - the part of the strip's foot beside the notch kept free of cells: worst feed leg into ``u_part1`` 295.8 ps at SS (350.3 ps in run 020); the top's boundary leaves trimmed by flavour before the branches, boundary skew by the tables 29.2, 28.2, 28.7 and 30.5 ps; flat boundary skew 27.3 ps at SS and 18.7 ps at FF (passes), flat timing +38.2 ps and +2.3 ps; own checks and hand-off pass
   * - 021
     - ebr_top_b
     - GDS, full sign-off (PASS)
     - +32.8 ps / 0 at sign-off
     - +3.4 ps at sign-off
     - 0
     - 0 (router), 0 beyond stock (sign-off), LVS pass
     - 54.4% of the L routed
     - the same top with Revision B's partition merged in; flat boundary skew 27.2 ps at SS and 17.6 ps at FF (passes)
   * - 021 (B)
     - ebr_top
     - GDS (trial, no sign-off)
     - not kept
     - not kept
     - 0
     - 0 (router)
     - not measured
     - the same keep-out with the feed repeaters below the notch's edge: no slew miss, but the broadcast registers spread and the boundary skew stood at 54.9 ps before the trim; not taken
