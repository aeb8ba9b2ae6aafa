Run 019: the partition with planned entry clocks, and both levels of both revisions built again
===============================================================================================

Run 019 is ``make signoff`` of commit ``6838615`` (``4c9f2a6`` from the top's steps on), started at 01:21 UTC on run 018's build, so that synthesis, the floorplan and the placement of the partition were kept from run 018 and everything from the partition's tree on was built again.
It is not a run from a clean checkout.
The thread counts are the committed ones.

The partition
-------------

The partition's tree stage splits each FIFO entry's 65 registers into four leaves of at most 17, each with a BUFx4f, under an ICGx4 (run 018's record, trial F3).
The flow's own lines::

    [INFO FLW-0775] 120 entry clock gates (ICGx4_ASAP7_75t_R), 480 leaves of at most 17 registers (BUFx4f_ASAP7_75t_L)
    [INFO FLW-0780] scan_en level 0: 512 BUFx3_ASAP7_75t_R for 10176 loads
    [INFO FLW-0765] order_scan_chains_by_leaf: 8 chains, hops within a clock leaf 1455 of 10048 before, 8771 after
    clock tree registers (slow, late): 10056 pins, insertion 259.9 to 308.6 ps, mean 286.1 ps, skew 48.7 ps
    clock tree registers (fast, early): 10056 pins, insertion 125.9 to 148.3 ps, mean 136.0 ps, skew 22.4 ps
    detailed route: setup slow wns 46.9 ps tns 0.0 ps
    detailed route: hold fast wns 2.3 ps tns 0.0 ps

Global route took 4.0 minutes and detailed route 24.2 minutes on 8 threads (4.6 and 66.1 in run 017), and the partition reached its views at 02:02.

Pictures: ``runs/images/019_partition_routed.png`` (M2 to M7), and the flow's own pictures of the routed clock nets, ``runs/images/017_partition_clocks.png`` and ``019_partition_clocks.png`` (the final report's ``final_clocks`` image, scaled down).

Sign-off (``build/signoff_partition/report.json``, one thread, 02:03 to 03:02) gives SIGNOFF PASS, every check passed or had nothing to judge, and Revision B's partition, built again by its ECO on this routed partition, gives SIGNOFF PASS too, with its equivalence proof, scan shift and disturbance check passing (``partition-b-checks`` exit 0; 138 cells added, 18 removed, 1 resized, none moved).

.. list-table::
   :header-rows: 1

   * - figure (sign-off, or the flow where named)
     - release 1.0 (run 017)
     - run 019
   * - cells and banks, utilization of the core
     - 5,835.5 um2, 58.1%
     - 5,417.1 um2, 54.9%
   * - Revision B's partition
     - 5,849.8 um2, 58.2%
     - 5,431.4 um2, 55.004% (over the 55% target by 0.5 um2)
   * - clock buffers (``6_final.odb``)
     - 1,404, 327.5 um2 (BUFx12 alone)
     - 801, 130.9 um2 (480 BUFx4f leaves, 321 BUFx12)
   * - clock gates
     - 120 ICGx1, 31.5 um2
     - 120 ICGx4, 36.7 um2
   * - scan enable buffers
     - 1,253, 177.7 um2
     - 545, 49.8 um2
   * - repair buffers (placement, tree, global route)
     - 1,732, 145.2 um2
     - 921, 81.9 um2
   * - hold buffers
     - 1,719, 173.2 um2
     - 1,237, 125.2 um2
   * - clock latency, skew, port skew
     - 271.5 ps, 41.5 ps, 24.0 ps
     - 266.1 ps, 43.6 ps, 22.7 ps
   * - register insertion at SS, late (flow)
     - 264.2 to 311.7 ps, mean 292.3 ps
     - 259.9 to 308.6 ps, mean 286.1 ps
   * - clock edge at TT (limit 60 ps)
     - 24.7 ps
     - 46.6 ps
   * - setup at SS, hold at FF
     - +4.3 ps, +3.0 ps
     - +46.9 ps, +2.3 ps
   * - power at TT, and the clock buffers' share of the instance table
     - 56.25 mW, 3.60 mW
     - 56.03 mW, 3.53 mW
   * - static drop
     - 0.921%
     - 0.920%
   * - mutants
     - 28 of 30, 19 of 20
     - 29 of 30, 20 of 20 (``full_refusal``)

The clock buffers' power hardly moved, since the leaves still carry the same registers over wire of much the same length, and fewer, smaller buffers drive it.
The clock edge rose from 24.7 to 46.6 ps at TT, inside the 60 ps limit, because each BUFx4f drives up to 17 registers.
The hold buffers fell by a quarter: with the tree builder's H-tree the entries stood 20 ps after the ungated registers, and now they stand with them.
Revision B's ECO adds 14.3 um2 to a partition that is 13.6 um2 under 55%, so Revision B's partition misses the target by 0.5 um2; a smaller clock gate or scan enable leaf in the partition would give it that margin, and none was tried.

The top
-------

The top was placed, given its tree and routed against the new partition's views, with the kit's SLVT cells in its database for the routed skew trim (commit ``4c9f2a6``).
Its final stage stopped in the slew repair that runs after the trim::

    [INFO FLW-0859] after the boundary skew trim: setup -0.1 ps, hold 1.0 ps
    [INFO FLW-0860] 16 partition clock branch cells swapped for the boundary skew
    [INFO FLW-0832] 3 pins within 10.0 ps of the 320.0 ps slew limit at SS
    [INFO FLW-0835] _20544_/B: 379.61 at SS, driver place10834 made a BUFx2_ASAP7_75t_L
    [INFO FLW-0835] _20581_/B: 372.04 at SS, driver place10810 made a BUFx2_ASAP7_75t_L
    [ERROR FLW-0836] 2 pins still within the margin of the slew limit at SS: {_20544_/B 342.90} {_20581_/B 335.41}

The two pins are AND2 inputs among muon lane group 3's registers, at x = 396 um, fed by BUFx2 repair buffers beside muon list 3's memory at x = 279 um, 117 um of wire that a flavour swap cannot drive within the limit.
At global route the same pins read 180.8 and 174.5 ps at SS with the route guides (an own session on ``5_1_grt.odb``), so no margin of the repair at global route would have caught them: detailed routing doubled their edges, and the cure is a planned repeater on these legs of muon list 3's read data, as the feeds have, which was not tried.
Run 017's top had three pins of the same kind (up to 332.9 ps at SS, ``_20551_/B`` behind ``place10838``), which the swap to LVT brought within the limit; here two came out at 372.0 and 379.6 ps.
So the top, Revision B's top, their sign-off, the hand-off and the own checks were not run (``make signoff`` exit 2).

What the routed top showed of the boundary skew, from the trim's own lines (by the partition's insertion tables, at SS):

.. list-table::
   :header-rows: 1

   * - partition
     - aim at the tree (estimated wires)
     - routed, before the trim
     - shift to the centre
     - after the trim
   * - ``u_part0``
     - 38.7 ps, 5.7 ps late
     - 57.2 ps
     - -34.1 ps
     - 36.5 ps (four cells to SLVT, none left)
   * - ``u_part1``
     - 36.3 ps, 3.3 ps late
     - 41.6 ps
     - -18.4 ps
     - 23.2 ps
   * - ``u_part2``
     - 35.6 ps, 2.6 ps late
     - 48.7 ps
     - -25.6 ps
     - 28.0 ps
   * - ``u_part3``
     - 40.3 ps, 7.4 ps late
     - 47.8 ps
     - -24.7 ps
     - 27.5 ps

The floor, half the spread of the pairs, was 33.0 ps at the tree and 23.2 ps routed.
Routed, every branch came 15 to 28 ps later than the tree stage had estimated it, which an LVT and RVT trim could not have moved at all; with SLVT at hand it brought three partitions under 30 ps by the tables, and ``u_part0`` ran out of cells to swap at 36.5 ps.
The top's registers after the tree stood over 57.4 ps (542.3 to 599.8 ps, mean 564.0 ps at SS, estimated), against 43.4 ps in run 017, and its tree stage added 2,733 hold buffers (2,725).

A trial on the top
------------------

A trial on run 019's top, in a build of its own and not committed, made every BUFx2 and BUFx3 that drives more than 100 um of net a BUFx6f at global route (265 buffers), and routed the top again from there (04:24 UTC at GDS).
The slew repair then found nothing to do (``0 pins within 10.0 ps of the 320.0 ps slew limit at SS``), and the boundary skew trim came out as in run 019: 36.5, 24.1, 27.7 and 27.1 ps by the tables, ``u_part0`` again with all four branch cells in SLVT.
The final report read -3.03 ps of setup at SS, and the project's flat timing failed in shift mode at SS (-454.4 ps, 175 endpoints, among them paths from ``scan_en`` and from ``u_cfg_port.request_address`` into the register block), which was not looked into.
The trial is not taken, and no sign-off ran on it.

Two shorter trials on the boundary skew ran at the tree stage and were not taken either.
A tree of their own for the partition's 618 port registers (64 BUFx6f leaves of at most 12 and three levels of BUFx12, placed by halving the registers by location, on run 018's placement) clocked them over 18.6 ps (370.2 to 388.8 ps at SS, estimated), no tighter than the tree builder's 15.7 ps, since the halves of the L-shaped row of port registers lie at unequal distances from their parents.
On run 017's top, making each late leaf of the top's boundary registers stronger (BUFx16f or BUFx24) or hanging it one level higher gained only 4 to 7 ps a leaf (the level above overshot), and each leaf took about 30 s of timing, so the trial was stopped after 54 of its 110 leaves.

Not checked
-----------

- The top of run 019 was not finished, so neither revision's top was signed off, the boundary skew and the flat timing were not measured by the own checks, and no hand-off was written.
- The figures in the last table are the trim's estimates by the insertion tables, not the flat check's register pairs (in run 017 the two differed by 4.2 ps for ``u_part0``).
- Run 019 kept run 018's synthesis, floorplan and placement of the partition, so it is not a run from a clean checkout, and its wall-clock time (01:21 to 03:27) is not that of a whole ``make signoff``.
