Run 011: Revision B as an ECO on the routed partition
=====================================================

Revision B's partition is made from Revision A's routed partition of run 009 by ``make partition-b ECO_START=/var/cache/ebr-eco2/run009/6_final.odb`` in a clean ECO build folder, on 4 threads.
The run had not finished its detailed route when it was recorded, so nothing of its layout is measured or signed off yet.
The start is a copy of run 009's ``6_final.odb`` (sha256 ``157c64eb...``), which the same command takes from ``build/ebr_partition`` when ``ECO_START`` is left out.
An earlier attempt of this run, recorded under the number 010 on its branch, routed only the patch in a DEF copy with every other net held as special wiring, and failed sign-off on routing, LVS and DRC.
This run routes the patch in the database itself and puts the owed flops in six different scan chains.

.. code-block:: text

   OpenROAD 26Q2 (ORFS flow in /opt/orfs/flow), Yosys 0.69+post, signoff 1.6d, KLayout from the flow's GDS step
   make partition-b ECO_START=... SIGNOFF_B_OUT=/var/cache/ebr-eco2/signoff_b011   NUM_CORES=4, signoff -j 4

Patch
-----

Each arbiter loses the three gates of its frozen ``rr_next`` update (``_15_``, ``_16_``, ``_17_``) and gains 22 cells and the ``owed`` flop, 138 cells in all.
The two grant gates (``_13_``, ``_14_``) stay and read favoured in place of ``rr_next``.
The first patch, mapped by Yosys alone, put favoured three gates behind the occupancy flops, and on run 007 the worst path then ran from ``g_sector[0].g_local[0].u_fifo.occupancy[3]`` through favoured and the grant to ``write_data_q[42]``.
Favoured is now built by hand from the flops' inverted outputs (an ``OAI21`` fed by an ``OAI21`` and an ``AOI21``), and the head and occupancy nets reach the rest of the patch through a buffer each.

.. list-table::
   :header-rows: 1

   * - patch, on run 007
     - setup WNS at SS (flow's report)
   * - Yosys alone (AND3, inverter, AO32)
     - -24.1 ps, through favoured
   * - inverter, NAND3 and AO32 by hand
     - -32.1 ps, through favoured
   * - OAI21 and AOI21 by hand
     - -2.5 ps, through a head, whose nets now also fed the update
   * - as above, heads and occupancy buffered
     - +4.7 ps (run 007 itself: +5.2 ps)

Scan chains
-----------

In the earlier attempt each owed flop followed its own ``rr_next`` in the chain, and since three ``rr_next`` flops share chain 2 and two share chain 1, the chains came out at 1,257 to 1,260 flops and the scan check failed on balance.
Each owed flop now follows a neighbour in a chain that no other owed flop enters, and takes that neighbour's clock leaf, so that the new hop stays on one leaf.
The ``rr_next`` leaves do not allow that by themselves: the leaves of ``g_pair[0].g_local[0]``, ``g_pair[0].g_local[1]``, ``g_pair[2].g_local[0]`` and ``g_pair[2].g_local[1]`` clock flops of one chain each (0, 2, 1 and 1), and those of the other two arbiters two chains each.
The script therefore takes, for each chain, the nearest flop within 30 um of the arbiter's free rows on any leaf of the clock tree of ``rr_next`` whose scan hop feeds only scan inputs, and assigns the six chains for the least sum of squared distances.

.. list-table::
   :header-rows: 1

   * - arbiter
     - owed flop follows
     - chain
     - leaf
     - from the free rows
   * - ``g_pair[0].g_local[0]``
     - ``g_sector[1].g_local[0].u_fifo.head_draining``
     - 0
     - ``clknet_leaf_224`` (its ``rr_next`` leaf)
     - 1.3 um
   * - ``g_pair[0].g_local[1]``
     - ``g_sector[1].g_local[1].u_fifo.read_pointer[7]``
     - 4
     - ``clknet_leaf_24``
     - 9.6 um
   * - ``g_pair[1].g_local[0]``
     - ``g_sector[1].g_local[1].u_fifo.occupancy[2]``
     - 3
     - ``clknet_leaf_22`` (its ``rr_next`` leaf)
     - 4.9 um
   * - ``g_pair[1].g_local[1]``
     - ``g_pair[1].g_local[1].u_bank.write_data_q[3]``
     - 5
     - ``clknet_leaf_114``
     - 23.6 um
   * - ``g_pair[2].g_local[0]``
     - ``g_sector[5].g_local[0].u_fifo.write_pointer[5]``
     - 2
     - ``clknet_leaf_144``
     - 9.8 um
   * - ``g_pair[2].g_local[1]``
     - ``g_pair[2].g_local[1].u_bank.u_arbiter/rr_next``
     - 1
     - ``clknet_leaf_120`` (its ``rr_next`` leaf)
     - 1.8 um

Routing
-------

The earlier attempt routed only the patch's nets in a copy read from DEF, in which every other net was special wiring of its own shapes, and wrote the routes back into the database.
The router there did not check its new wires against held wires as it does against regular ones, and fill was placed after routing where new M1 wires ran, which left 87 markers at sign-off (M1 shorts with fill and decaps, M2 corner spacing beside held wires), 18 LVS shorts and 4 DRC markers.

This run routes in the database itself.
Fill is removed first, the incremental global route is opened, and once the patch is placed the 228 nets whose pins changed lose their wires before the incremental global route closes.
The detailed route then runs with the flow's own settings (``-droute_end_iter 64 -verbose 1``, no via-in-pin or via-generation options, the flow's global-route layers M2 to M6 and M4 to M6 for clocks), followed by fill and ``global_connect``.

The first attempt of this run kept every other net's wires, as an incremental route would.
The router reworked the whole partition in every pass all the same (about 2 hours of CPU a pass, 30 min on 4 threads) and did not converge:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1450.      pass 0, 32 min
   Metal Spacing      406    730     14      0      0      0      5      0      0
   [INFO DRT-0199]   Number of violations = 1181.      pass 1, 30 min
   Metal Spacing      406    720      3
       Completing 70% with 1173 violations.             pass 2
   [ERROR DRT-1231] Pin g_sector\[4\].g_local\[0\].u_fifo.g_entry\[4\].stored\[54\]$_DFF_P_/SE does not have access point

The 406 M1 spacing markers did not change between the first two passes, as in run 006, and the pin that stopped the router is on the scan enable tree, which the patch does not touch.
Since the passes cost as much as a full route, the stage now destroys every signal net's wires and routes from the global routes, which are the flow's own for every untouched net and new ones for the patch's.
This is the flow's detailed route of run 009 with the patch added, and so far its passes follow those of run 009 (table below).
Every signal net is routed again this way, so the router's wiring will differ from Revision A's on most of the partition's nets beyond the 228 of the patch.
The stage writes those nets to ``6_eco_rewired.txt``, and the disturbance check accepts them as the router's own list.

State at the time of this record
--------------------------------

The ECO stage started at 02:15 UTC from a clean build folder.
Synthesis of the patched RTL, the patch and its placement took about 2 minutes, and the detailed route started at 02:17.
At 04:30 UTC, when the run had to be recorded, the route was in its seventh pass (stubborn tiles) with 3 violations, and every later step of ``make partition-b`` was still to come: fill, the final report, GDS, the timing of both corners, equivalence, scan, disturbance and sign-off.
Its passes so far, beside those of run 009's own detailed route on 7 to 8 threads:

.. list-table::
   :header-rows: 1

   * - pass
     - run 009 (flow)
     - run 011, wires kept
     - run 011, from the global routes
   * - 0
     - 14,867
     - 1,450 (32 min)
     - 14,912 (25 min)
   * - 1
     - 2,027
     - 1,181 (30 min)
     - 2,059 (41 min)
   * - 2
     - 1,491
     - stopped on DRT-1231 at 70%
     - 1,629 (35 min)
   * - 3
     - 38
     -
     - 47 (19 min)
   * - 4 and 5 (guides tiles)
     - 2 and 2
     -
     - 3 and 3
   * - 6 (stubborn tiles)
     - 0, 57 min in all
     -
     - running at 04:30

The peak memory of the route was 13.4 GB, beside another layout run's detailed route of 16 GB on the machine.

.. list-table::
   :header-rows: 1

   * - figure
     - attempt recorded as 010
     - run 011 at 04:30 UTC
   * - route
     - 227 nets in a DEF copy, others held as special wiring
     - every signal net from its global route, in the database
   * - router markers
     - 0 in the copy, 87 at sign-off
     - 3 after 6 passes, seventh pass running
   * - LVS, DRC at sign-off
     - 18 shorts, 4 M2.S.6
     - not run
   * - scan chains
     - 1,257 to 1,260 flops
     - 1,257 and 1,258 by the script's assignment, not yet checked
   * - cells added, moved
     - 138, 0
     - 138 placed by the script, 0 moved by detailed placement; not yet checked against run 009
   * - stage time on 4 threads
     - 30 min
     - 2 h 15 min to the seventh pass, of which 2 h 13 min detailed route

Not checked
-----------

The route has not ended, so nothing of Revision B's layout in this run is measured: router markers, setup and hold at SS and FF, equivalence of the netlist, the scan check, the disturbance check and its failing cases, and sign-off all wait for it.
The earlier attempt's figures (setup +12.0 ps, hold +0.2 ps, 87 router markers, 18 LVS shorts, 4 DRC markers) belong to a different routing and scan order and do not carry over.
The scan chain lengths of 1,257 and 1,258 flops are what the script's assignment gives, and the scan check has not yet confirmed them.
The top was not built or timed with Revision B's partition, and no views of it were written.
