Run 016: partition clocks aimed at the boundary registers, Revision B signed off
================================================================================

Run 016 keeps run 015's partition and works on two things: the skew across a partition boundary at the top (run 015: 60.2 ps at SS against 30 ps), and Revision B's partition, whose ECO missed setup through its new ``owed`` register (run 015: -36.8 ps at SS).
The top was rebuilt from the clock tree stage on 6 threads, twice, against run 015's partition views; Revision B's ECO ran on run 015's routed partition on 8 threads.
Other runs shared the machine throughout.

Revision B's setup
------------------

Cause, from the flow's final report of run 015's ECO: the ``owed`` flop took ``rr_next``'s master, an SDFHx1, and drove the patch's gates and the next scan input, five loads with a 110 ps edge and 107.5 ps from its clock at SS, in front of the grant's fanout tree, which carries Revision A's worst path.

.. code-block:: text

   5    8.2  110.5  107.5  380.3 ^ g_pair[1].g_local[1].u_bank.u_arbiter/owed$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
   1    1.2   34.4   24.4  404.7 v g_pair[1].g_local[1].u_bank.u_arbiter/revb_u_owed/Y (INVx1_ASAP7_75t_L)
   ...
                             -36.8   slack (VIOLATED)

The patch's gates are already the largest of their kind that the flow allows (OAI21x1, the xp sizes being barred).
A trial on run 015's routed ECO, with the ``owed`` flops swapped to SDFHx4 on the same wires, read -3.9 ps, the worst path then starting at a FIFO's ``occupancy[3]`` register.

Fixes:

* The ECO places each ``owed`` flop as the SDFHx4 of ``rr_next``'s flavour (``eco/revision_b_eco.tcl``).
* The partition's final stage repairs setup by flavour as well as hold (``flow/ebr_partition/timing_eco.tcl``, which replaces ``hold_eco.tcl``): each endpoint under 0 ps of setup at SS on the extracted wires has the slowest RVT cell of its worst path made LVT, one at a time, and a swap that leaves hold through the cell under 2 ps at FF is undone.
  On run 015's ECO database it swapped one RVT buffer of the grant's fanout tree (``place3550``) and took -36.8 ps to +2.4 ps; a second endpoint, a scan enable pin at +0.5 ps in the flow's own constraints, took one more.
  Setup is repaired to zero since the flow's final report and sign-off read the same -36.8 ps.
  Revision A's final stage run again with it (in a copy of run 015's partition, 3 threads) swapped no cell for setup and the same two registers for hold, and wrote the same netlist and DEF; its SPEF and GDS differ only in their dates.

Result, the ECO on run 015's partition (8 threads): detailed route without violations after 80 minutes (the router rewired 18,341 nets besides the 228 of the patch), setup +4.1 ps at SS and hold +3.2 ps at FF in the flow's final report, and the setup repair found no endpoint to repair.

.. code-block:: text

   SCAN PASS ebr_partition: 8 of 8 chains pass, 110 s
   registers matched by name: 10062
     Of those cells 11511 are proven and 0 are unproven.
   DISTURBANCE PASS: 138 cells added or moved (138 added, 0 moved, 18 removed, 0 resized), limit 300
   the disturbance check fails on the displaced database and on the short net list as it should
     Of those cells 11349 are proven and 162 are unproven.     (the swapped gate)
   SIGNOFF PASS ebr_partition_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Sign-off (``signoff/ebr_partition_b.toml``, 4 threads, 13 minutes, run 015's partition as the frozen start) passes 29 checks, among them frozen, routing, DRC, LVS, drop, the gate simulation and mutants, with setup +4.1 ps at SS and hold +3.2 ps at FF (``runs/signoff.csv``).
A first sign-off run reported its slack check failed on the open item for setup alone (nothing failed under it any longer) and was stopped; the row was removed and the run made again.
Picture: ``images/016_partition_b_routed.png``.

Skew across a partition boundary
--------------------------------

Diagnosis, from run 015's routed top (arrivals at SS, late, from the top's own timing with the views and from flat timing):

.. list-table::
   :header-rows: 1

   * - figure (run 015)
     - ``u_part0``
     - ``u_part1``
     - ``u_part2``
     - ``u_part3``
   * - clock pin, tree stage estimate
     - 299.5 ps
     - 297.5 ps
     - 296.5 ps
     - 300.8 ps
   * - clock pin, routed
     - 262.3 ps
     - 256.4 ps
     - 263.9 ps
     - 254.5 ps
   * - branch from its head to the pin, estimate / routed
     - 90.9 / 92.5 ps
     - 88.7 / 85.5 ps
     - 88.1 / 94.4 ps
     - 91.5 / 83.3 ps
   * - broadcast input registers, flat, mean
     - 490.1 ps
     - 484.9 ps
     - 487.3 ps
     - 477.8 ps
   * - so from the clock pin to those registers
     - 227.8 ps
     - 228.5 ps
     - 223.4 ps
     - 223.3 ps

The top's broadcast registers stood at 502.3 to 533.3 ps (mean 514.6), and its tree's root to each branch head read 38 to 39 ps less routed than estimated, alike for all four.
Two causes follow.
The top aimed the branches with the view's one insertion figure, ``max_clock_tree_path`` (254.2 ps at SS), about 30 ps more than the partition's registers behind its ports see; and the estimates of the wire between a branch's two buffers (5.8 to 9.7 ps) ordered the four branches unlike the routed wires (8.1 to 14.2 ps).
The boundary pairs are 1,684 in flat timing: the broadcast and the register port's address, read, snapshot and reset into each partition, and each partition's register read data back to the top.

Fixes:

* The partition's views (``flow/ebr_partition/views.tcl``) come with a table for each corner of the clock arrival from the clock pin at the registers behind each port bus, at the pin's edge of 10, 45 and 80 ps (``ebr_partition_<corner>_insertion.txt``); at SS and 45 ps the broadcast registers see 223.4 to 242.2 ps (mean 231.7), the register read data 226.2 to 231.5 ps.
  The Liberty views written with it are the same files as before.
* The top's tree stage (``flow/ebr_top/cts_repair.tcl`` with ``flow/ebr_top/partition_clocks.tcl``) finds each partition's boundary pairs through the top's registers, takes the partition's side from its clock pin and the table, and puts a delay buffer at the head of the branch, of the LVT size that centres the pairs' skews best.
* The routed top's final stage (``flow/ebr_top/clock_trim.tcl``, in the analysis session of the slew repair) computes the same on the extracted wires and swaps the branch's cells to RVT one at a time while that centres them better and keeps setup at SS and hold at FF at zero or above.

Two tops were built from the tree stage against run 015's partition views (6 threads each; for the first, the tree stage 13.6 minutes against 3.7 in run 015, most of it in the aim, which estimates the wires again for each buffer size, and detailed route 32 minutes).

.. list-table::
   :header-rows: 1

   * - top of run 016
     - ``u_part0``
     - ``u_part1``
     - ``u_part2``
     - ``u_part3``
   * - first: delay buffer, left from the centre at the tree stage
     - BUFx24, +5.0 ps
     - BUFx24, +7.4 ps
     - BUFx24, +8.1 ps
     - BUFx24, +3.4 ps
   * - first: routed, from the centre; worst pair by the table
     - -8.2 ps; 34.6 ps
     - -0.5 ps; 26.8 ps
     - -1.4 ps; 27.7 ps
     - -1.4 ps; 27.8 ps
   * - second (aim 13 ps early): delay buffer, left at the tree stage
     - BUFx16f, +12.4 ps
     - BUFx10, +13.5 ps
     - BUFx5, +13.9 ps
     - BUFx10, +12.5 ps
   * - second: routed, from the centre; after the trim
     - +1.6 ps; 27.1 ps
     - +12.7 ps; one BUFx12 to RVT, 27.6 ps
     - +0.8 ps; 27.1 ps
     - +14.7 ps; one BUFx12 to RVT, 29.2 ps

(A positive figure means the partition's registers should be later.)
In the first top the routed branches came 4.8 to 13.2 ps later than estimated, so ``u_part0`` stood 8.2 ps too late, which the trim cannot mend with LVT and RVT alone: it makes a branch only later, and by 9 to 12 ps a cell (a trial on the first top's wires).
Flat timing of the first top, the project's own check:

.. code-block:: text

   INFO clock/ss/u_part0/offset: mean insertion +19.0 ps from the top's registers
   INFO clock/ss/u_part1/offset: mean insertion +11.6 ps from the top's registers
   INFO clock/ss/u_part2/offset: mean insertion +10.5 ps from the top's registers
   INFO clock/ss/u_part3/offset: mean insertion +10.6 ps from the top's registers
   FAIL clock/ss/boundary: 30.4 ps between u_broadcast.brd_data[358]$_DFF_P_/QN and u_part0/brd_data_q[358]$_DFF_P_/D, over 1684 register pairs across the boundaries, at most 30.0 ps (late)
   PASS clock/ff/boundary: 28.4 ps between u_broadcast.brd_data[358]$_DFF_P_/QN and u_part0/brd_data_q[358]$_DFF_P_/D, over 1684 register pairs across the boundaries, at most 30.0 ps (early)
   FLAT TIMING PASS   (setup +4.3 ps at SS, hold +3.9 ps at FF, both modes)

The table's figure for ``u_part0`` (34.6 ps) was 4.2 ps worse than flat timing's.
The second top therefore aimed each branch 13 ps early, and its trim brought every partition within 29.2 ps by the table, but its final stage stopped in the slew repair: ``u_part1/brd_data[282]`` read 364.7 ps at SS, 346.3 ps with its feed repeater (a BUFx4f 103 um from the pin) made LVT, against 320 ps.
That feed repeater and its load stand where placement put them in every top of runs 015 and 016, so only the net's routing differs between the two tops; no flavour reaches the limit there, and the second top has no final database.
A third run took the second top's tree stage and repaired slew and capacitance once more on the final global routes: that repair found no net to repair (30,456 nets), and the run was stopped in detailed routing since it would repeat the second top.
That finding says nothing of the feed legs, since each is held from repair (do-not-touch), and this record first read it as a sign that the miss arises in detailed routing.
The net's routes, compared after the run (route guides of the third run, wires of the second top), show that the global route already takes it round: down to y = 115 um, along to x = 265 um and up the strip beside ``u_part1`` (guides over about 240 um), and the routed wire runs 205.7 um (M5 114.0, M4 44.3, M3 27.9, M2 19.6 um) for 102.9 um between the pins.
In the first top, 156 of ``u_part1``'s 397 feed legs run over 1.3 times the distance between their pins (39.9 mm of wire for 29.7 mm, the longest 206.6 um for 112.2 um), against 9 of ``u_part0``'s, whose repeaters have 44 um of rows under their channel where ``u_part1``'s have 18, since the notch cuts their area.
The first top is the one taken: the committed tree stage is its flow (the aim at the centre), and the second aim stands in this record only.

Sign-off of the tops
--------------------

The first top is run 016's top: run 015's placement (8 threads), and from the tree stage on the committed flow on 6 threads.
Its final stage's slew repair made three drivers LVT (``_20551_/B`` 332.9 ps, ``_20552_/B`` 325.5 ps and ``_20581_/B`` 310.4 ps at SS before it), and its trim swapped no branch cell, since every branch needed an earlier clock or none.
``signoff run`` of the top (``signoff/ebr_top.toml``, 6 threads, 40 minutes) and of Revision B's top (``signoff/ebr_top_b.toml``: this top with Revision B's partition GDS merged in and its views, 6 threads, 40 minutes, side by side):

.. code-block:: text

   SIGNOFF PASS ebr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... setup_slack_ns=0.032395 hold_slack_ns=0.004641 ...
   SIGNOFF PASS ebr_top_b: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - top, sign-off at SS unless marked
     - run 015
     - run 016, Revision A
     - run 016, Revision B
   * - register setup; output setup (lanes)
     - +22.7 ps; +65.1 ps
     - +32.4 ps; +43.5 ps
     - +32.4 ps; +43.2 ps
   * - hold at FF
     - +4.6 ps
     - +4.6 ps
     - +4.6 ps
   * - data slew, worst
     - 309.0 ps
     - 307.2 ps
     - 307.2 ps
   * - clock slew at TT; port skew ``clk_core``
     - 39.3 ps; 21.1 ps
     - 25.3 ps; 26.2 ps
     - 25.3 ps; 26.2 ps
   * - static drop VDD, VSS
     - 1.53%, 1.62%
     - 1.53%, 1.65%
     - 1.53%, 1.65%
   * - skew across a partition boundary at SS; FF (own check)
     - 60.2 ps; 25.1 ps
     - 30.4 ps; 28.4 ps
     - see below

The lanes lose 21.6 ps of output setup, as the partitions' clocks now come about 30 ps later.
Revision B's top first failed its sign-off on run 015's top, where its configuration named its partition's sign-off report in a folder that the partition's sign-off no longer writes (``build/signoff_b``), so power, drop and the level check could not run, and on its open items of run 010, under which nothing failed; both were corrected before these runs.
Pictures: ``images/016_top_routed.png``, ``images/016_top_congestion.png`` (global route, before the tree's repair), ``images/016_top_drop_vdd.png`` and ``images/016_top_drop_vss.png``.

Revision B's own checks on its top (``make own-checks-b``, new in this run: flat timing with Revision B's partition netlist and SPEF in every copy, then the targets):

.. code-block:: text

   func   slow   setup +4.1 ps    hold +19.0 ps
   func   fast                    hold  +3.5 ps
   FLAT TIMING PASS
   FAIL ebr_partition/utilization: 58.2% of 13053 um2, planned 50.0 to 55.0%
   FAIL clock/ss/boundary: 31.7 ps between u_broadcast.brd_data[358]$_DFF_P_/QN and u_part0/brd_data_q[358]$_DFF_P_/D, over 1684 register pairs across the boundaries, at most 30.0 ps (late)
   PASS clock/ff/boundary: 29.4 ps between u_broadcast.brd_data[358]$_DFF_P_/QN and u_part0/brd_data_q[358]$_DFF_P_/D, over 1684 register pairs across the boundaries, at most 30.0 ps (early)

Revision B's partition routes its clock wires again, and its registers stand 0.8 to 1.3 ps later than Revision A's, which takes the worst pair from 30.4 to 31.7 ps.

The project's own checks on run 016's top (``make own-checks``, with ``make check-targets-faults`` run after it, since ``own-checks`` stops at the first failing target): scan shift passes on the partition's 8 chains and the top's 9 (898 s), the four-state run passes, flat timing passes at SS and FF in both modes (setup +4.3 ps, hold +3.9 ps), and the targets miss the partition's utilization (58.1%) and the skew across a partition boundary at SS (30.4 ps; 28.4 ps at FF passes); the top's utilization is 54.4%, the SLVT share 0%, and every damaged input fails as it should.
CI (``.ci/run`` on a clean clone of this work, empty HOME) passed in 15.0 minutes with the own checks running beside it.

What failed or went unchecked
-----------------------------

* The second top (aim 13 ps early) stopped in its final stage on the slew of one feed and was not signed off; its boundary figures come from the tables on its extracted wires, not from flat timing.
* Both tops and Revision B's ECO were built stage by stage with other runs on the machine, not by one ``make signoff`` from an empty build folder. Run 016's top takes run 015's placement, made on 8 threads, while the committed top flow now pins 6, so a clean run will place the top again.
* The trim's figures are the top's view of the boundary (clock pin plus the table) and read 4.2 ps worse than flat timing for ``u_part0`` in the first top; only flat timing judges the target.
* Revision B's ECO routes every signal net of the partition again from its global route, not only the nets that the patch touches (Lyttelton-EBR Specification, section Revision B); the disturbance check lists the 18,587 nets whose wires differ, 228 of them the patch's.
* The views of both levels were written before the insertion table was limited to routed layouts; the files that the change leaves are the same.
