Run 009: partition hold buffers on scan hops
=============================================

The partition was rebuilt from synthesis to GDS on 8 threads with the scan chains reordered by clock leaf after the tree, hold repair allowed the kit's hold buffers, a hold margin of 6 ps (10 ps at the bank inputs) and no dummy loads in the tree.
The first detailed route was stopped by the kernel's out-of-memory killer after 44 minutes, with three other layout runs on the machine (15.4 GB for this one), and was run again from global route.
Synthesis to global route took about 15 minutes, detailed route 57 minutes (0 violations), and the sign-off run 11 minutes on 4 threads.

Cause
-----

In run 007, 11,385 hold buffers stood in the partition, 8,578 of them on scan hops, and took the routed core to 62.8% against the 50 to 55% that the floorplan allows.
A report of every hop of run 007 at FF (launch clock early, capture clock late, no pessimism removal) showed that only 1,474 of the 10,048 hops had both flops on one clock leaf, because the chains are stitched by location before the tree exists.
Hops inside a leaf read a median hold slack of 17.0 ps with no buffer, and hops between leaves about 8 ps, below the 10 ps margin, so most of them took a BUFx2.

.. code-block:: text

   same leaf, no buffer:    1,455 hops, slack median 17.0 ps
   other leaf, no buffer:     788 hops, slack median 14.2 ps
   other leaf, one buffer:  7,061 hops, slack median 18.1 ps
   other leaf, two buffers:   680 hops, slack median 19.5 ps

Fix
---

After the tree, each chain is walked again so that the flops of one leaf follow each other, in the order in which the chain first reached each leaf (``order_scan_chains_by_leaf`` in ``flow/lib/scan_chains.tcl``).
Hold repair may use HB1xp67 to HB4xp67, which the platform's don't-use list bars elsewhere, and keeps 6 ps of margin, with the clock uncertainty at the bank clock pins raised by 4 ps for the repair, since bank input paths lost 8 ps between the tree's estimates and the routed partition of run 007.
The tree builder's dummy loads (about 1,000 inverters, 80 um2) are left out, which moved skew at SS by 3 ps.
Two trials on run 007's placement judged the changes at the tree stage before this run: 1,687 hold buffers with dummy loads, 1,649 without.

.. code-block:: text

   order_scan_chains_by_leaf: 8 chains, hops within a clock leaf 1475 of 10048 before, 8054 after
   scan hops: 10056 scan flops, 1734 hold buffers in the design (0.17 a flop)
   scan hops, same leaf: 8054 hops, 0 buffers on them, hold slack median 17.1 ps, worst 14.8 ps
   scan hops, other leaf: 1994 hops, 804 buffers on them, hold slack median 15.2 ps, worst 5.9 ps
   SIGNOFF PASS ebr_partition: 28 passed

The scan enable is held low in the functional constraints now and freed in the flow only at the tree stage.
Freed at placement, its 10,056 loads got 1,116 slew buffers, 36 of them in series, and the tree stage read -1,888 ps, so that first attempt was stopped at the tree stage.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure (sign-off unless marked)
     - run 007
     - run 009
   * - hold buffers (a flop)
     - 11,385 (1.13)
     - 1,845 (0.18)
   * - placed cells
     - 38,918
     - 28,973
   * - utilization of the core
     - 62.8%
     - 58.1%
   * - setup WNS at SS
     - +5.2 ps
     - +15.4 ps
   * - hold WNS at FF
     - +1.9 ps
     - +0.2 ps (a bank input)
   * - clock skew, latency
     - 40.0 ps, 276.9 ps
     - 43.7 ps, 273.5 ps
   * - VDD drop
     - 0.920%
     - 0.920%

Open
----

Utilization stays above the floorplan's 55%: the clock tree is 2.5% of the core (120 gated FIFO entry clocks get 9 BUFx12 each from the tree builder), repair buffers 2.0% and hold buffers 1.4%, on top of the 53% placed.
The hold margin of 6 ps rests on run 008's flat timing, where scan hops inside ``u_part3`` read 4.1 ps worse than alone; a longer boundary wire at the partition's clock pin adds to that difference, and flat timing of run 010 is the check.
