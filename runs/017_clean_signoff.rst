Run 017: make signoff from a clean checkout, and two trials on the boundary skew
================================================================================

Run 017 is the first ``make signoff`` from a clean checkout in one piece: a ``git clone`` of commit ``46d5f7d`` with an empty ``build/``, on this machine, with nothing else of the project's but the trials below running beside it.
It rebuilt both levels of both revisions from their sources to GDS, ran ``signoff run`` at each level, wrote the hand-off of both revisions and ran the own checks.
Two trials on the skew across a partition boundary ran beside it on a build of their own and are not taken.

The clean run
-------------

The first attempt, at commit ``bb21ecf``, stopped after 87 seconds: ``make signoff`` runs up to three steps side by side, and each step's call of the flow's own makefile took over the job server.
The flow's makefile then asked for ``2_floorplan.sdc`` before the floorplan step had written ``2_1_floorplan.sdc``, which it copies, and stopped with ``No rule to make target``.
Every call of the flow's makefile now runs on one job and without ``-k`` (``ORFS_MAKE`` in the ``Makefile``), whatever the make that calls it was given; its tools take their threads from ``NUM_CORES`` as before.

The second attempt, at ``46d5f7d``, started at 15:31:31 UTC and ended at 19:17:02: 225.5 minutes of wall-clock time by ``time``, for 1,896 minutes of user time.
``make signoff`` exits 1, since the own checks' targets fail in both revisions; every other step exits 0.
Thread counts are the committed ones: the partition's flow 8, the top's flow 6, Revision B's ECO 8, ``signoff run`` of the partition 1, of the top 6, of Revision B's partition 4 and of Revision B's top 6, and each partition view one thread a corner.

.. list-table::
   :header-rows: 1

   * - step (``build/signoff_steps``)
     - ended (UTC)
     - exit status
   * - partition (RTL to GDS and the three views)
     - 16:55:17
     - 0
   * - signoff-partition (1 thread)
     - 17:51:25
     - 0, SIGNOFF PASS (28 passed)
   * - top (RTL to GDS)
     - 17:58:11
     - 0
   * - partition-b (Revision B's ECO on the partition)
     - 18:13:33
     - 0
   * - partition-b-views
     - 18:26:52
     - 0
   * - top-b
     - 18:27:04
     - 0
   * - signoff-top (6 threads)
     - 18:33:33
     - 0, SIGNOFF PASS (29 passed)
   * - handoff
     - 18:33:56
     - 0, HANDOFF PASS
   * - partition-b-checks (equivalence, scan, disturbance, their failing cases, ``signoff run``)
     - 18:35:31
     - 0, SIGNOFF PASS
   * - own-checks
     - 18:49:00
     - 2: the targets fail (below); flat timing, scan and the four-state run pass
   * - signoff-top-b
     - 19:14:55
     - 0, SIGNOFF PASS (29 passed)
   * - own-checks-b
     - 19:17:02
     - 2: the targets fail (boundary skew 31.7 ps at SS, 29.4 ps at FF passes; utilization 58.2%); flat timing passes (setup +4.1 ps at SS, hold +3.5 ps at FF, both modes)

The run rebuilt the same layouts as the runs before it: the routed partition's DEF (without its date lines) and netlist are those of run 015, the routed top's those of run 016's first top, and Revision B's partition's those of run 016's ECO.
The top is placed afresh here on 6 threads, where run 016 took run 015's placement made on 8, and the placement came out the same.
``signoff run`` wrote the same figures to ``runs/signoff.csv`` as before, so that file is unchanged.

Sign-off, from ``build/signoff_*/report.json``:

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup at SS
     - hold at FF
     - other figures
   * - ``ebr_partition``
     - SIGNOFF PASS, 28 passed
     - +4.3 ps
     - +3.0 ps
     - 58.1% used, drop 0.921%, clock slew 24.7 ps at TT
   * - ``ebr_top``
     - SIGNOFF PASS, 29 passed
     - +32.4 ps
     - +4.6 ps
     - drop 1.65%, port skew 26.2 ps at SS (38.7 ps at FF, against 47.2 ps), clock slew 25.3 ps at TT
   * - ``ebr_partition_b``
     - SIGNOFF PASS
     - +4.1 ps
     - +3.2 ps
     - 58.2% used, clock slew 26.4 ps at TT
   * - ``ebr_top_b``
     - SIGNOFF PASS, 29 passed
     - +32.4 ps (lanes +43.2 ps)
     - +4.6 ps
     - 

Own checks (``make own-checks``):

.. code-block:: text

   FOUR-STATE PASS ebr_top: 20 of 20 outputs known after reset, 6 s
   mode   corner  setup WNS    setup TNS  fails   hold WNS     hold TNS  fails
   func   slow          4.3          0.0      0       19.6          0.0      0
   func   fast        176.8          0.0      0        3.9          0.0      0
   shift  slow         38.3          0.0      0       19.6          0.0      0
   shift  fast        473.4          0.0      0        3.9          0.0      0
   FLAT TIMING PASS
   FAIL ebr_partition/utilization: 58.1% of 13053 um2, planned 50.0 to 55.0%
   FAIL clock/ss/boundary: 30.4 ps between u_broadcast.brd_data[358]$_DFF_P_/QN and u_part0/brd_data_q[358]$_DFF_P_/D, over 1684 register pairs across the boundaries, at most 30.0 ps (late)
   PASS clock/ff/boundary: 28.4 ps between u_broadcast.brd_data[358]$_DFF_P_/QN and u_part0/brd_data_q[358]$_DFF_P_/D, over 1684 register pairs across the boundaries, at most 30.0 ps (early)
   TARGETS FAIL
   SCAN PASS ebr_top: 9 of 9 chains pass, 904 s

Every damaged input of the own checks failed as it should in the same run (targets, scan, four-state and flat timing, and Revision B's equivalence proof and disturbance check).
The two target misses are the open items of ``signoff/pending``; every other target passes.
``signoff run --release`` was not run at any level, since items are open.

What the boundary skew is made of
---------------------------------

The top's final stage prints, for each partition, the worst pair across its boundary and the best that a clock shift of the partition could give (``flow/ebr_top/clock_trim.tcl``).
In run 016's top, which the clean run rebuilt, that best figure is 26.4 ps for every partition.
A script of this run's own (not committed) listed the pairs behind it on the routed top with its SPEF at SS:

.. code-block:: text

   u_part0 pin arrival 291.0 slew 35.7 pairs 421 top arrivals 496.6..530.6
     brd_data input: 384 top registers 496.6..530.6 inside 221.4 240.2
     low  u_broadcast.brd_data[318]$_DFF_P_/CLK  530.6
     high u_broadcast.brd_data[69]$_DFF_P_/CLK   496.6

The 384 broadcast registers, which launch into all four partitions, are clocked over 34.0 ps at SS, and the partition's registers behind its broadcast bus over 18.8 ps after its clock pin (the view's insertion table).
Half their sum, 26.4 ps, is the best that any aim of a partition's branch can reach by the tables, which pair each top register with the earliest and latest register behind the bus (flat timing, pair by pair, read 30.4 ps where the table read 34.6 ps for ``u_part0``).
The branch aim and trim then have 3.6 ps to work with, and the routed branches came 4.8 to 13.2 ps from their estimates in run 016.

Trial 1: feed repeaters with more rows where the notch cuts their area
----------------------------------------------------------------------

Run 016's second top, aimed 13 ps early, stopped on a feed into ``u_part1`` at 364.7 ps of slew.
Its record first read the cause as detailed routing; the global route already took that net round (corrected in run 016's record).
In run 016's top, 156 of ``u_part1``'s 397 feed legs ran over 1.3 times the distance between their pins (39.9 mm of routed wire for 29.7 mm), against 9 of ``u_part0``'s, since ``u_part1``'s repeaters had 18 um of rows under the strip where ``u_part0``'s had 44 um.
The trial widened ``u_part1``'s area to 50 um, on the hub's side, and kept the 13 ps aim; it ran from placement on 6 threads, in 17 minutes to global route and 34 more to GDS, routed with no violation, and passed the final stage's slew repair.

.. list-table::
   :header-rows: 1

   * - ``u_part1``'s 397 feed legs
     - run 016's top
     - trial 1
   * - distance between the pins
     - 29.7 mm
     - 35.6 mm
   * - global-route guides
     - 42.1 mm, 83 legs over 1.6 times their distance
     - 47.9 mm, 60 legs
   * - routed wire
     - 39.9 mm, 67 legs over 1.6 times
     - 46.2 mm, 52 legs
   * - worst slew at a feed pin, SS, routed
     - 298.6 ps
     - 275.5 ps

The slews are read by the same script on each SPEF; the guides' lengths are summed boxes, so they compare only with each other.
The legs detour less but are longer, and the worst leg gained 23 ps.
The new placement left the top's boundary registers further apart: the best figure by the tables was 31.4 ps for every partition once routed, the trim left 32.2 to 34.5 ps, and the flow's own timing after the trim read -7.5 ps of setup and -4.1 ps of hold.
Not taken.

Trial 2: the top's boundary registers brought together
------------------------------------------------------

On trial 1's placement, the tree stage first brought the top's registers across the boundaries closer in clock: each clock leaf that clocks them early got one or two buffers in front of its driver, of the size (BUFx2 to BUFx5, RVT or LVT, +17.2 to +35.7 ps each, measured once in place) that brought their mean nearest the latest leaf's.

.. code-block:: text

   [INFO FLW-0862] 457 boundary registers of the top on 124 clock leaves (0 behind other drivers), clock arrival 543.1 to 581.5 ps at SS
   [INFO FLW-0864] 111 clock leaves delayed towards 581.5 ps; boundary registers of the top now 573.6 to 585.2 ps at SS
   [INFO FLW-0855] u_part0: 421 pairs, worst boundary skew 61.3 ps at SS, 13.3 ps with a delay of +47.9 ps

On estimated wires that took the best figure from 28.6 to 13.3 ps, and the branches, with two LVT delay buffers each (one for ``u_part3``), to 18.4 to 21.5 ps (33.0 ps for ``u_part3``).
Routed (6 threads, niced beside the clean run, 45 minutes from the tree stage to GDS, no violation), the best figure was 22.8 ps, but ``u_part0`` and ``u_part2`` routed 14.8 and 9.4 ps later than their centres, past the 13 ps aim, and stayed at 37.6 and 32.2 ps; the trim took ``u_part3`` to 23.8 ps and left ``u_part1`` at 23.6 ps.
Read pair by pair on the routed trial with the same script as above, the 384 broadcast data registers spread over 18.2 ps at SS (532.0 to 550.2 ps), against 34.0 ps in run 016, but the broadcast event and region registers stood at 523.0 to 526.3 ps, and the event register's pair (37.6 ps by the tables) set ``u_part0``'s figure: the leaves came out of routing up to 27 ps apart where the estimates had them within 11.6 ps.
The partitions' clocks, now about 50 ps later behind their delay buffers, took the lanes out of their 470 ps output budget: -20.2 ps at ``lane0_data[121]`` in the flow's final report, against +43.5 ps at sign-off in run 016.
Not taken.

What follows from the trials: the top's boundary registers can be brought within about 12 ps on estimated wires (27 ps once routed), and that lowers the floor of the boundary skew once routed (22.8 ps against 26.4 ps), but not by delaying the early leaves, which moves the partitions' clocks later and costs the lanes their margin, and not while the branches are aimed on estimated wires that route up to 28 ps away.
The next attempt would move the late leaves earlier (onto earlier nets of the tree, as the leaves right of ``u_part3`` are fed) and aim the branches on the global routes.

What was not run or checked
---------------------------

* The trials' sign-off, flat timing and own checks were not run; their figures come from the flow's own reports and the scripts named above.
* ``signoff run --release`` was not run (items are open).
* The trials' flow changes and the scripts that read their pairs, legs and slews are not in the repository, since neither trial was taken; each change is described above.
* The clean run is one run on one machine, and its times include the trials beside it: trial 1 on 6 threads from 15:36 to 16:33 and trial 2's tree stage and global route from 16:36 to 16:56, both beside the partition's 8, and trial 2's routing on 6 niced threads from 18:02 to 18:47, when the clean run's own steps used up to 15.
