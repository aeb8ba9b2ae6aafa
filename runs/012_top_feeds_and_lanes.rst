Run 012: feed repeaters, lane repeaters and the clock under u_part3
====================================================================

The top was placed again from run 010's floorplan and routed to GDS on 8 threads against partition run 009's views, with the fixes that run 010's sign-off called for.
Placement to global route took about 20 minutes, detailed route 23 minutes (0 violations), fill and GDS 3 minutes.
Sign-off was stopped during its DRC check, after 26 other checks had run, because the GDS had been merged with a technology file copied from another build folder, whose relative LEF paths no longer resolved (129,396 cells not at their places in the GDS).
The figures below come from those checks, which read the database, not the GDS.

Causes found in run 010
-----------------------

u_part0's broadcast ran up to 343 um, 124 um of it on M3, round ``u_part1``: repair had put a BUFx12 on rows at the far end of the strip to ``u_part1``, the nearest legal rows to its Steiner point, so the wire went up that strip and back along the top edge into the channel.
u_part0's lanes went from the pin to a buffer beside ``u_part2``'s upper corner, 70 um aside, down the hub's edge and back along the strip under ``u_part2``: repair's buffers had been legalized away from the straight way over ``u_part2``, which has no M7 track under the dense grid (review row R17).
Group 3's muon lane registers hung on a tree net that ran 186 um under ``u_part3`` with a dummy load on it, and reached their leaves 88 ps after its driver.

.. code-block:: text

   run 010, sign-off at SS:
   net13845 (u_part0/brd_data[199]) {'M2': 6.3, 'M3': 124.7, 'M4': 77.6, 'M5': 71.7, 'M6': 63.1} total 343.4 um
   clkbuf_leaf_253_clk_core_regs  11  9.83  26.36  112.91  586.29  (wire and leaf after clkbuf_5_21__f at 473.38)

Fixes
-----

* A BUFx4f at the foot of each feed for the 397 broadcast inputs of ``u_part0`` and ``u_part1``, placed with the pins, with the wire to the pin kept from repair.
* Two BUFx4f on each of ``u_part0``'s 197 lanes round ``u_part2``, beside its upper right corner and in the strip under it, each leg kept from repair, and these lanes repaired against a 495 ps outside budget.
* The leaves right of ``u_part3`` on one BUFx12 under ``u_part3``, fed through a tap from the tree net that brings their registers nearest the port registers' mean (722 port registers, mean 570.9 ps at the tree stage; the column chose ``clknet_1_1_1`` at 569.5 ps).
* No dummy loads in the tree, slow leaves halved, hold repair of ``scan_en`` against the shift mode's minimum input delay, 10 ps more hold margin at the muon memories.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure (sign-off at SS unless marked)
     - run 010
     - run 012
   * - setup, register paths
     - -43.1 ps (broadcast into ``u_part0``)
     - passes
   * - output setup
     - -59.1 ps, 94 lane ports of ``u_part0``
     - -37.3 ps, 42 lane ports of ``u_part0`` (+29.4 ps at global route)
   * - hold at FF and in the shift mode
     - -0.8 ps at FF, -37.2 ps on ``scan_en``
     - passes
   * - data slew over 320 ps
     - 24 pins, up to 733.7 ps
     - 1 pin, 340.5 ps
   * - port skew
     - 55.8 ps against 47.2 ps
     - passes
   * - clock slew at TT
     - 60.9 ps at one ``clk_core`` pin
     - 85.3 ps at ``u_reset_ctrl.u_cfg_sync.stage1``
   * - static drop, VSS
     - 1.75%
     - 2.26% at (251.7, 142.6), beside the foot of the strip to ``u_part1``
   * - top registers' clock skew, flow estimate at the tree
     - 79.6 ps
     - 67.6 ps

The lanes lost 66 ps from global route to the routed top: the top's tree came out 80 ps earlier than its estimate at the tree stage and ``u_part0``'s clock branch 55 ps earlier, and the BUFx4f in the hub gave its 120 um leg a 144 ps edge.
The drop rose where 397 feed repeaters stood in the corner between the strip to ``u_part1`` and the notch, which brings no strap to those rows.
The clock slew came from halving a ``clk_cfg`` leaf of three registers, which left the leaf's buffer 28 ps of wire from a synchronizer's first stage.
Run 013 takes the fixes for all three.

What failed or went unchecked
-----------------------------

LVS and DRC of the top were not judged on a correct GDS in this run.
The clock skew figures are the flow's estimates, and flat timing was not run.
