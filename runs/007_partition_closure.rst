Run 007: partition slew and drop closed in the flow
===================================================

The partition was taken again from its placed database (run 005's placement) through the clock tree, routing and fill to GDS, with the fixes that runs 005 and 006 called for built into the clock-tree stage, on 8 threads.
The tree and repair took 3 min 52 s, global route 4 min 57 s and detailed route 63 min 7 s, with 0 violations after 7 iterations.

Cause and fix
-------------

In run 005 one scan-enable buffer drove 85 SE pins over 13 x 10 um, and the routed wires slowed its edges to 387.5 ps against the 320 ps limit, although repair on estimated wires had met it.
The tree stage now repairs with a fanout limit of 24 (713 buffers on 447 nets) ahead of timing repair, and repair keeps a fifth of the slew and capacitance limits in hand (``SLEW_MARGIN``, ``CAP_MARGIN``), here and again at global route.

The drop of run 005 sat on one VDD rail, at y 109.62 um under the banks' top edge, which dropped 6.9 mV where the rails a row lower dropped under 1.4 mV.
Both clock buffers of each bank stood on it, since they were placed at the height of the bank's clock pins.
They now stand 2 and 6 rows below the pins, each on a rail of its own.

.. code-block:: text

   clock tree registers (slow, late): 10056 pins, insertion 273.1 to 318.0 ps, mean 298.2 ps, skew 44.9 ps
   detailed route: setup slow wns 5.2 ps tns 0.0 ps
   detailed route: hold fast wns 1.9 ps tns 0.0 ps
   PASS  electrical   14 of 14 items passed
   PASS  ir           3 of 3 items passed
   SIGNOFF PASS ebr_partition

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 005
     - run 007
   * - slew misses at SS
     - 69 pins, worst 387.5 ps
     - 0
   * - VDD drop
     - 1.017 % (7.12 mV)
     - 0.920 % (6.44 mV)
   * - setup WNS at SS (sign-off)
     - +14.9 ps
     - +5.2 ps
   * - hold WNS at FF (sign-off)
     - +5.2 ps
     - +1.9 ps
   * - clock skew, latency (sign-off)
     - 38.2 ps, 273.5 ps
     - 40.0 ps, 276.9 ps
   * - placed cells, cell area
     - 38,132, 6,376.2 um2
     - 38,918, 6,443.1 um2
   * - utilization of the core
     - 62.2 %
     - 62.8 %
   * - hold buffers
     - 11,210
     - 11,206 at the tree, 179 at global route

``signoff run`` passes every check of the partition, and its figures are in ``runs/signoff.csv``.
Setup and hold margins are smaller than in run 005, and flat timing across the hierarchy has not been run on this partition yet.
The 11,206 hold buffers on scan hops (HOLD_SLACK_MARGIN of 10 ps) raise the routed utilization to 62.8 %, against the 52 % at which the outline was derived.

The routed layout (M2 to M7, from ``make partition-picture``):

.. image:: images/007_partition_routed.png
   :width: 600
