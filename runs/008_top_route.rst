Run 008: the top from placement to GDS
======================================

The top was taken from synthesis through scan stitching, clock tree, global and detailed routing to GDS against the routed partition of run 007, on 4 threads up to the first detailed route and on 8 threads after it.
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
