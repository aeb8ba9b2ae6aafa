Run 021: a cell-free foot for the strip to u_part1, and the top's boundary leaves trimmed
==========================================================================================

Run 021 built the top again on run 020's build, from global placement on, since the feed repeaters' script changed, and kept run 020's partition and Revision B's partition, whose inputs no change of this run touches.
The two mendings of this run are in ``flow/ebr_top/feed_repeaters.tcl`` and ``flow/ebr_top/clock_trim.tcl``.
The files that the run used differ from the committed ones in comments, in the nesting of one condition and in the trim's shared procedures, and the final stage still held the wide-wire reroute, which found no net.
The committed flow then built the top once more from global placement on a copy of the same build (19:39): its DEF, netlist, constraints and flavour swaps are byte for byte the run's, and its SPEF and GDS differ only in their dates.
It is not a run from a clean checkout, and the thread counts are the committed ones.

.. list-table::
   :header-rows: 1

   * - step
     - ended (UTC)
     - result
   * - top, first attempt from global placement
     - 16:54
     - stopped in detailed placement (DPL-0033, below)
   * - top, two variants side by side from global placement, 6 threads each
     - 17:39 and 17:44
     - both pass the final stage; variant A taken (below)
   * - variant A's final stage again with the top's leaf trim
     - 17:54
     - the trim brings the worst boundary skew by the tables from 33.9 to 30.5 ps (below)
   * - ``signoff run`` of variant A before the leaf trim, and of the trimmed top
     - 18:05
     - both stopped by hand, the first near its end (every check but DRC passed) and the second after about 6 minutes, since one command stopped both
   * - ``signoff run`` of the top and of Revision B's top (6 threads each, side by side)
     - 18:39
     - SIGNOFF PASS, 29 checks each
   * - own checks of both tops, and the hand-off of both revisions
     - 19:06
     - OWN CHECKS PASS; Revision B's fail only on its partition's utilization (55.0%); HANDOFF PASS, 61 files

The feed leg into ``u_part1``
-----------------------------

Run 020's leg to ``u_part1/brd_data[220]`` routed 190 um for the 88 um between its repeater and its pin, and reached 350.3 ps at SS.
Its wires go 6 um up from the repeater, 13 um left on M2, 30 um down on M3, 28 um back to the right at 111.6 and 112.4 um, and then about 100 um up on M5 beside the notch.
The part of the feed's foot right of the repeaters, between them and the notch, held 1,962 cells on 57% of its rows: 827 hold buffers, 128 input buffers, and 458 registers of the sector inputs, the region assignment and the broadcast, with their inverters.
Sectors 0 to 2 enter on the notch's vertical edge from 134.0 to 145.1 um, beside the foot, and their 198 wires run left across it on M4 and M6, while the 397 legs come from the repeaters left of the feed and must turn right in the same band to enter it.
In run 020's global route, 46 of the 397 legs into ``u_part1`` had guides over 150 um, the longest 224.0 um, and the guides reached down to 110.6 um and left to 224.6 um, so the estimate saw the detours too (``u_part0``'s legs: 145.9 um at most).

Two variants ran side by side from global placement:

- A: the part of the foot from the repeaters' area to the notch, 30 um deep, holds no cell (a placement blockage from 251.48 to 267.19 um, 113.66 to 143.66 um);
- B: the same blockage, and the repeaters below the notch's horizontal edge (126.4 to 132.3 um rather than 134.2 to 140.1 um).

The first attempt, with the blockage over the whole width of the foot, stopped in detailed placement, since the placement checks count the 63 row end caps inside it as out of their rows (DPL-0004, DPL-0033); the blockage now stops at the end caps.

.. list-table::
   :header-rows: 1

   * - legs into ``u_part1``
     - run 020
     - variant A
     - variant B
   * - global route: longest guide, guides over 150 um
     - 224.0 um, 46
     - 185.2 um, 36
     - 189.8 um, 18
   * - routed: pins within 10 ps of the 320 ps limit at SS
     - 2 (350.3 and 326.5 ps)
     - 0
     - 0
   * - tree stage: boundary skew left after the best aim, by the tables
     - 28.1 ps
     - 26.4 ps
     - 48.3 ps
   * - routed: the same, before the trim
     - (not kept)
     - 33.9 ps
     - 54.9 ps

Variant B moved the broadcast registers apart, and its boundary skew is out of reach of any trim, so variant A is taken.
On variant A's routed top, sign-off reads the worst data slew at SS as 295.8 ps at ``u_part1/brd_data[319]`` (287.9 and 282.9 ps next), and ``u_part0``'s legs reach 210.4 ps at most (an own session on the extracted top).

The blockage mended the worst legs but not the detours as a whole.
The 397 legs into ``u_part1`` route 40.6 mm together for the 29.8 mm between their ends (40.1 mm for 29.7 mm in run 020), 171 of them over 1.3 times their distance (168 in run 020), and the longest 186.1 um (219.7 um), with 140 um of it on M2 and M3.
``u_part0``'s legs route 144.3 um at most, and 9 of them over 1.3 times their distance.
The margin on the leg slews is therefore 24 ps, and the cause of the detours, the legs' turn from a cluster left of the feed into it, stays.

The top's boundary leaves
-------------------------

Variant A's trim could not bring any partition under 33.9 ps by the insertion tables, since no shift of a partition's branch narrows the spread of the top's own registers across the boundaries.
An own session on the extracted top gave their clock arrivals at SS: the 384 broadcast registers from 494.4 ps (leaf ``clknet_leaf_223``, at 266.3, 112.6 um) to 542.7 ps (``clknet_leaf_197``, at 234.7, 136.3 um), and the four leaves of the latest twelve registers about 10 ps behind the rest, all BUFx12 in LVT.

The trim now first moves the leaf buffers of the top's boundary registers, one flavour at a time, the leaf of the latest register faster or that of the earliest slower, whichever narrows the worst partition more, within the same setup and hold floors, and then the partitions' branches as before.
On the same routed top (the final stage run again, 17:54)::

    [INFO FLW-0862] top boundary registers: worst boundary skew 33.9 ps at SS after the best shifts
    [INFO FLW-0863] top leaf clkbuf_leaf_223_clk_core_regs a BUFx12_ASAP7_75t_R, worst boundary skew 33.0 ps at SS after the best shifts
    [INFO FLW-0863] top leaf clkbuf_leaf_197_clk_core_regs a BUFx12_ASAP7_75t_SL, worst boundary skew 32.3 ps at SS after the best shifts
    ...
    [INFO FLW-0863] top leaf clkbuf_leaf_245_clk_core_regs a BUFx12_ASAP7_75t_R, worst boundary skew 27.4 ps at SS after the best shifts
    [INFO FLW-0857] u_part0: 421 pairs, worst boundary skew 29.2 ps at SS, 27.4 ps with a shift of -1.8 ps
    [INFO FLW-0857] u_part1: 421 pairs, worst boundary skew 28.2 ps at SS, 27.4 ps with a shift of -0.8 ps
    [INFO FLW-0857] u_part2: 421 pairs, worst boundary skew 33.9 ps at SS, 27.4 ps with a shift of -6.5 ps
    [INFO FLW-0858] u_part2: partition_clock_buffer_2_2 a BUFx12_ASAP7_75t_SL, worst boundary skew 28.7 ps at SS
    [INFO FLW-0857] u_part3: 421 pairs, worst boundary skew 32.9 ps at SS, 27.4 ps with a shift of +5.5 ps
    [INFO FLW-0858] u_part3: partition_clock_buffer_3_1 a BUFx12_ASAP7_75t_R, worst boundary skew 30.5 ps at SS
    [INFO FLW-0859] after the boundary skew trim: setup -2.3 ps, hold -2.3 ps
    [INFO FLW-0860] 17 clock cells swapped for the boundary skew

Fifteen leaves moved, four of them to SLVT and eleven to RVT.
``u_part3`` stays 0.5 ps over 30 ps by the tables: its next slower cell would have taken setup or hold below where they stood in the trim's session, whose constraints are the flow's (18 ps of hold uncertainty at the memories, against 8 ps in the constraints that sign-off reads).
The project's flat check, which times both netlists with their parasitics, reads 27.3 ps at SS (``u_broadcast.brd_data[30]`` to ``u_part2``'s register of that bit) and 18.7 ps at FF over 1,684 pairs, and 27.2 ps and 17.6 ps with Revision B's partition, against 30 ps, so the target passes for the first time.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - release 1.0 (run 017)
     - run 021, Revision A
     - run 021, Revision B
   * - verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - setup at SS, hold at FF
     - +32.4 ps, +4.6 ps
     - +32.3 ps, +3.4 ps
     - +32.8 ps, +3.4 ps
   * - worst data slew at SS (limit 320 ps)
     - not kept
     - 295.8 ps, ``u_part1/brd_data[319]``
     - 295.8 ps
   * - static drop (limit 2%)
     - 1.65%
     - VDD 1.53%, VSS 1.50%
     - (the same layout)
   * - port skew at SS, clock slew at TT
     - 26.2 ps, 25.3 ps
     - 22.7 ps, 33.1 ps
     - 22.7 ps, 33.1 ps
   * - power at TT
     - 273.7 mW
     - 272.6 mW
     - 272.6 mW
   * - mutants
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 27 of 30, 18 of 20
   * - cells (sign-off's count, buffers and ties aside)
     - not kept
     - 19,109
     - 19,109

The reports are ``build/signoff_top/report.json`` and ``build/signoff_top_b/report.json`` of the run's build, and ``runs/signoff.csv`` holds the recorded figures.
Revision B's top leaves mutants 11, 16, 29, 100 and 108 of its own draw alive; they are listed in the verification notes.

Pictures: ``runs/images/021_top_routed.png`` (M2 to M7), and the cells round the foot of the strip to ``u_part1`` (x 215 to 275 um, y 100 to 160 um, cell outlines only) in run 020's routed top, ``runs/images/021_feed_foot_run020.png``, and in this run's, ``runs/images/021_feed_foot_run021.png``, where the part of the foot right of the repeaters holds no cell.

Own checks and hand-off
-----------------------

``make own-checks`` passes: scan shift through the partition's 8 chains and the top's 9, the four-state check, flat timing and the targets, each with the damaged inputs on which it must fail.
Flat timing reads setup +38.2 ps at SS (``u_part0``'s lane to ``lane0_data[108]``) and hold +2.3 ps at FF (inside ``u_part1``, a scan path), in both modes.
The targets pass: the partition's utilization 54.9%, the top's 54.4%, channels, strips, pins, 5 SLVT cells in the top and none in the partition, and the boundary skew above.
Revision B's own checks pass flat timing and every target but its partition's utilization, 55.0% (55.004%) against 55%.

``make handoff`` wrote both revisions of both levels (HANDOFF PASS, 61 files).
The top's views measure the setup and hold arcs again with the derates on each clock; at SS:

.. list-table::
   :header-rows: 1

   * - clock
     - worst setup arc, as written by ``write_timing_model`` and derated
     - worst hold arc, as written and derated
   * - ``clk_core`` (1,884 values derated)
     - 4,846.54 and 5,101.06 ps (``scan_en`` rise)
     - 415.17 and 446.47 ps (``mu_data[51]`` fall)
   * - ``clk_cfg`` (132 values derated)
     - 178.78 and 200.15 ps (``cfg_addr[1]`` rise)
     - 64.81 and 75.64 ps (``cfg_wdata[22]`` fall)

The 8 values left without the derate are ``rst_core_n`` into ``clk_core``, and ``rst_cfg_n`` and ``scan_en`` into ``clk_cfg`` (FLW-0791), and the views' clock-to-output delays carry none.

Not checked
-----------

- This is not one ``make signoff`` from a clean checkout.
- The legs into ``u_part1`` still route 1.36 times the distance between their ends in total, and one by one up to 3.6 times (124 um for 34 um, to ``brd_data[15]``) (above).
