Run 004: top on the depth-10 partition abstract
===============================================

The top was placed and routed globally against the partition's own views from run 002 (117.666 x 111.78 um), with the fixes that run 003 called for.
Four threads were used, and ``make top-place-route`` took 5 min 49 s to 6 min 15 s.

Outline
-------

The top's placed cells (3,721.5 um2), the four partitions at their outline (52,610.7 um2) and the four muon memories (936.3 um2) make 57,268.5 um2, so 54% needs about 106,050 um2 of core in the L.
The die is 534.6 x 267.3 um with the notch from (267.3, 133.65), on the row and site grid, and the L's core is 105,878.4 um2.
The plan's rule (width 4W + 57 um and height 2W + 28.5 um for a partition width W) gives 527.66 x 263.83 um, a little smaller than the 54% outline, so the partitions keep their planned rows with a little more room in the strip (17.96 um) and the band above ``u_part3`` (19.95 um).

.. list-table::
   :header-rows: 1

   * - instance
     - orientation
     - origin (um)
   * - ``u_part2``
     - FN
     - 2.022, 20.016
   * - ``u_part0``
     - FN
     - 2.022, 143.664
   * - ``u_part1``
     - FN
     - 131.67, 143.664
   * - ``u_part3``
     - N
     - 269.328, 1.92

The channels between partitions are 11.868 um and 11.982 um, and placed utilization is 53.9%.

The top's own logic synthesizes to 24,066 cells, against the specification's estimate of 16,000.
The region match takes most of the difference: seven streams are compared with eight bound sets, four 10-bit comparisons each, about 10,600 cells, and the shadow and active bounds add 640 flops.
Nothing was padded or cut to move the count.

Timing
------

With the scan enable held low by case analysis in functional timing and buffered by its own repair step (124 buffers, fanout at most 52), the counters' 16-stage half-adder ripple became the worst path, at -141 ps placed and -193 ps after global route.
Synthesis now maps adders without the platform's adder cells, which fixed those paths without an RTL change.

.. list-table::
   :header-rows: 1

   * - figure
     - run 003
     - run 004
   * - setup WNS at SS, placed
     - -486.5 ps
     - +123.7 ps
   * - setup WNS at SS, global route
     - -537.7 ps
     - +85.1 ps
   * - global-route overflow
     - 16,245
     - 8,226 (M6 7,452, M2 618, M5 155, M7 1)
   * - utilization of the L
     - 54.3%
     - 53.9%

The worst path left is the load enable that copies the shadow bounds into the active set, from ``u_sector_input.sector_event_q[1]`` to ``u_bounds.active_eta_hi[11]``.

Overflow
--------

The global router treats every layer over a partition as blocked, M7 included, although the abstract blocks only M1 to M6: over each partition usage equals capacity on M2 to M7, and removing the M7 straps changed nothing.
So ``u_part0``'s 197 lane nets could not pass over ``u_part2`` on M7 as the plan intends, and they now leave down the channel between ``u_part0`` and ``u_part1`` to pins at its foot.
Most of the M6 overflow left (about 6,900) is those lanes crossing the 12 um channel between ``u_part2`` and ``u_part0``, all on M6 although M2 and M4 have free tracks there.
A layer adjustment in that channel made it worse (16,555) and was dropped.
About 1,100 more come from three nets across ``u_part3``: the clock, which has no tree yet, and two repair buffers left at the foot of the hub that drive the group-3 muon lanes.
The feeds held: the channel to ``u_part0`` carries 369 nets on 770 free tracks and the strip to ``u_part1`` 448 nets on 1,154, with no congested cell.

Open
----

The lane route of ``u_part0`` and the remaining overflow must be settled before detailed routing.
The shift SDC holds ``scan_en`` at 1, so the scan enable's own paths are timed in no mode.
``signoff run --early`` passed on the placed database and on the synthesized netlist.
