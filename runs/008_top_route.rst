Run 008: the top from placement to GDS
======================================

The top was taken from synthesis through scan stitching, clock tree, global and detailed routing to GDS against the routed partition of run 007.
The first attempts ran on 4 threads, and from the lockup-latch fix on every stage ran on 8.
Each attempt below stopped on one fault, which was fixed before the next; the figures at the end are those of the last attempt.

Lane pins of u_part0
--------------------

With the lane pins of ``u_part0`` gathered at the foot of the channel between ``u_part0`` and ``u_part1`` (run 004), global routing left an overflow of 8,226, mostly on M6 in the channel between ``u_part2`` and ``u_part0``.
A trial route with the same 197 pins on M7, each below ``u_part2`` beside the pin of the same lane of ``u_part2``, left none.
Its guides show that the global router still takes no layer over a partition: these lanes come down the channel past ``u_part2`` and back along the strip below it.
The pins stay there, and the specification says so.

Scan pins and short rows
------------------------

The first placement with the top's chains failed in detailed placement:

.. code-block:: text

   [INFO DPL-0035]  wire11332
   [ERROR DPL-0036] Detailed placement failed.

Repair had given the long wires from the scan-in ports in the channel between ``u_part2`` and ``u_part0`` repeaters, and the channel has no rows.
The scan pins moved to the strip below ``u_part2``, beside the muon and register-port pins, where rows stand.
A lockup latch that the stitching had put in a row piece 0.9 um wide was later sized up by repair and no longer fitted (``scan_lockup_0_0``, DPL-0036), so latches are placed only in rows at least eight cells wide.

Pins below 3 um
---------------

The first detailed route stopped at once:

.. code-block:: text

   [ERROR DRT-0255] Maze Route cannot find path of net cfg_rdata[31] in worker of routeBox ( 0 0 ) ( 3990 3990 ).

The left-edge pins were placed on the free track nearest to 3 um in both directions, and the last of them reached y 0, below the core and beside the grid's corner.
No left-edge pin now stands below 3 um.

Muon memory clocks
------------------

After one tree, setup at SS read -1,042.9 ps.
The muon memory of list 2 had been hung on a leaf of ``clk_cfg``, the nearest ungated leaf to its clock pins, so its write data crossed between the clocks.
A memory clock pin now takes the nearest leaf of the clock that its own net came from.

Nets across u_part3
-------------------

The global route after repair stopped twice:

.. code-block:: text

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Its congestion report named one net each time, 206 cells long at y 107.7 um over ``u_part3``: first the lockup latch output ``scan_lockup_7_0_q``, from the muon lane column right of ``u_part3`` to the partition's scan input on its far side, and then ``net10917``, from a buffer at the foot of the hub to the muon lane logic in that column.
The router counted neither in its overflow, and only the incremental route after repair refused them.
The chain stitching now measures wire round a partition where both ends face it from opposite sides, and no longer takes the 1.9 um below ``u_part3`` for a way round.
Each net whose pins stand on both sides of ``u_part3`` within its height gets a repeater in the band above it before global routing (``flow/ebr_top/band_repeaters.tcl``), so that both halves route round the partition.

Result
------

The last attempt routed with 0 global-route overflow, and detailed routing ended after 60 iterations (35 min 15 s on 8 threads) with 2 markers, which the router did not clear from its 29th iteration on.

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:sec4_data[30] net:VSS
       bbox = (272.8320, 133.3780) - (272.8640, 133.4290) on Layer M7

Both are M7 pins of sector 4 on the notch's horizontal edge, one track from an M7 supply strap; pin placement does not yet keep M7 pins off the tracks beside the straps.
The first GDS merge left the partitions empty (``LEF Cell 'ebr_partition' has no matching GDS/OAS cell``), and the partition's GDS is now named in the top's flow settings.

.. list-table::
   :header-rows: 1

   * - figure
     - run 004 (placed, global route)
     - run 008 (sign-off)
   * - setup WNS at SS
     - +85.1 ps at global route
     - +12.1 ps against the partition's views; flat -29.2 ps (3 endpoints)
   * - hold WNS at FF
     - not judged
     - -5.3 ps at ``mu_data[54]``; flat -2.2 ps on scan hops inside ``u_part3``
   * - global-route overflow
     - 8,226
     - 0
   * - router markers
     - not run
     - 2 (M7 spacing)
   * - static drop
     - not run
     - VDD 9.21%, VSS 5.76% against 2.0%
   * - clock latency and skew at the top
     - no tree
     - 492.3 ps, 89.8 ps; up to 60.8 ps across a partition boundary
   * - slew misses at SS
     - not run
     - 17 pins, worst 361.8 ps
   * - top's own cells
     - 24,066 at synthesis
     - 22,222 at synthesis, 27,259 placed and routed
   * - utilization of the L
     - 53.9%
     - 54.2%

``signoff run`` passes lock, placement, size, design, grid, parasitics, equivalence, macros, bench, power, LVS, DRC (0 markers beyond stock blocks on the 292 windows drawn), coverage, mutants, constraints, exceptions and SDC.
It fails on slew at 17 pins, on the lane ports, which have no buffer (the plan drives them from the partitions' lane registers over top wire alone), on hold at one input register, on a lockup latch that follows the first stage of the core reset synchronizer, on the gate simulation of the synthesized top (a partition assertion fires at 0 ns, before any reset), on clock slew at five ``clk_cfg`` pins, on the two M7 markers and on the static drop.
The project's checks pass scan shift through all 9 chains (8 of 5,552 flops and 5 lockup latches, 1 of 74) and SLVT (0% at both levels), the channels, strips and pin sides; flat timing and the boundary skew fail as listed above.
None of these was worked on in this run, and each stands in ``signoff/pending``.

``make handoff`` then wrote the hand-off views of both levels from the final files in about one minute, the top's abstract and its three Liberty views among them, one corner a session.
Its first form called the flows again, and the rewritten partition views restarted the top's synthesis by their dates, so it now takes the final files as they stand.

The routed top (M2 to M7, from ``make top-picture``) and its global-route congestion map:

.. image:: images/008_top_routed.png
   :width: 700

.. image:: images/008_top_congestion.png
   :width: 500
