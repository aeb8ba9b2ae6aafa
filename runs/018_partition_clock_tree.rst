Run 018: the partition's entry clocks, scan enable and broadcast inverters planned in the flow
==============================================================================================

Release 1.0's routed partition (run 017) used 58.1% of its core against the 50 to 55% that the floorplan targets allow.
Run 018 is ``make signoff`` of commit ``8d59415``, which plans three structures that the tools had grown on their own, and it was stopped once the routed partition showed a clock edge fault.
The trials that led to it ran on run 017's floorplan and placement in a build of their own, each from the stage that it changed.

Where the area went
-------------------

Every cell of run 017's partition, by what put it there (``6_final.odb``, and ``4_cts.odb`` for the tree stage's own share):

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - um2
     - share of the core
   * - flops
     - 10,056
     - 3,665.5
     - 28.08%
   * - logic
     - 11,926
     - 1,254.3
     - 9.61%
   * - clock buffers
     - 1,404
     - 327.5
     - 2.51%
   * - scan enable buffers
     - 1,253
     - 177.7
     - 1.36%
   * - hold buffers
     - 1,719
     - 173.2
     - 1.33%
   * - repair buffers
     - 1,732
     - 145.2
     - 1.11%
   * - port buffers
     - 634
     - 60.6
     - 0.46%
   * - clock gates
     - 120
     - 31.5
     - 0.24%

Cells and banks together may take 7,179 um2 (55%), and the banks take 1,748.4, so the cells had to lose 405 um2.

Clock buffers.
Each of the 120 FIFO entry clock gates drives 65 registers, which the placer spreads over 10 to 28 um by 15 to 52 um.
The tree builder gave every one of them nine BUFx12 (1,080 of the 1,392 BUFx12, 252 um2), and its path went clock pin, three levels of the register tree, the gate, two BUFx12, register::

     2   13.5  112.2   56.4   56.4 ^ clk_core (in)
     4   12.2   26.8   52.2  108.5 ^ clkbuf_0_clk_core/Y (BUFx12_ASAP7_75t_L)
     8   22.8   36.0   39.0  147.5 ^ clkbuf_2_1_0_clk_core/Y (BUFx12_ASAP7_75t_L)
     4    8.7   19.6   52.7  200.2 ^ clkbuf_leaf_8_clk_core/Y (BUFx12_ASAP7_75t_L)
     1    1.5   27.2   31.1  231.3 ^ g_sector[1].g_local[0].u_fifo.g_entry[6].u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
     8   17.5   29.0   37.1  268.4 ^ clkbuf_0_g_sector[1]...g_entry[6].entry_clk/Y (BUFx12_ASAP7_75t_L)
    13   12.6   23.1   40.0  308.4 ^ clkbuf_3_2__f_g_sector[1]...g_entry[6].entry_clk/Y (BUFx12_ASAP7_75t_L)

Scan enable.
The tree stage frees ``scan_en`` and repairs it with a fanout limit of 24.
``repair_design`` answered with 1,282 buffers on its 10,177 loads (``fanout*`` and ``load_slew*``, 179.7 um2), part of ``Found 252 fanout violations ... Inserted 1704 buffers in 255 nets``.

Repair buffers at placement.
Timing-driven placement keeps its repair: ``Found 287 slew violations``, ``Found 136 capacitance violations``, ``Inserted 1245 buffers in 287 nets``.
By the net that each of the 1,230 buffers left after placement serves:

.. list-table::
   :header-rows: 1

   * - class of net
     - run 017
     - run 018
   * - broadcast bits into the FIFO entries (an INVx1 after each ``brd_data_q`` drives 20 entries)
     - 507 on 485 nets
     - 145 on 145 nets
   * - FIFO read pointers (68 loads of the head multiplexer each)
     - 243 on 120 nets
     - 249 on 120 nets
   * - banks (pop, write data, read entry)
     - 92 on 73 nets
     - 67 on 52 nets
   * - reset and register bus
     - 38 on 13 nets
     - 39 on 12 nets
   * - write pointers and push
     - 7 on 1 net
     - 6 on 1 net
   * - other (mostly single buffers on long nets)
     - 343 on 290 nets
     - 343 on 294 nets
   * - total
     - 1,230
     - 849

What the trials showed
----------------------

Each trial ran the tree stage (about 2 minutes on 8 threads) or placement to global route on run 017's floorplan; the figures are the flow's own estimates at SS.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - E1
     - a BUFx16f at the centre of each entry's registers, the tree builder left to run
     - it built a tree under each BUFx16f again: mean insertion 384.4 ps (327.3 ps in run 017)
   * - E2
     - as E1, with the 120 leaves skipped (``set_cts_config -skip_nets``)
     - 444 clock buffers, but skew 69.6 ps: the gate's wire to its BUFx16f, 10 to 34 um, made the entries 47 to 76 ps late
   * - E3
     - as E2, with the gate beside its BUFx16f
     - skew 37.5 ps, insertion 317.5 ps, 1,046 hold buffers, setup -1.4 ps
   * - E4 to E6
     - a scan enable tree planned by location, INVx3 for inverters driving 12 loads or more
     - scan enable 546 buffers and 49.9 um2, placement repair 849 buffers; the first tries stopped on the port's net, which has no input buffer, and on ``EST-0104`` until the parasitics were estimated again
   * - E7
     - as E6, without the fanout limit of 24, and sizing each entry's driver by its arrival
     - the limit's removal took the tree stage's repair from 1,242 to 861 buffers; the sizing changed one entry and was dropped
   * - E8
     - E7 without the sizing, to global route
     - 5,404.3 um2 of cells, 54.8%; skew 62.3 ps at SS and 312 hold buffers at global route

Commit ``8d59415`` took E8.
Its message quoted the tree stage's skew (48.9 ps, on wires estimated as M5), not the 62.3 ps at global route, and held that the fanout limit of 24 was for the scan enable alone, which runs 007 and 017 contradict (713 buffers on 447 nets in run 007).

The routed partition
--------------------

``make signoff`` of ``8d59415`` started at 00:03 UTC on run 017's build, so that synthesis and the floorplan were kept.
The partition reached its views at 00:44 (global route 4.8 minutes, detailed route 24.5, against 66.1 in run 017).

.. list-table::
   :header-rows: 1

   * - routed partition
     - run 017
     - run 018
   * - cells, um2 (utilization with the banks)
     - 5,835.5 (58.1%)
     - 5,404.3 (54.8%)
   * - clock buffers
     - 1,404, 327.5 um2
     - 441, 113.4 um2
   * - scan enable buffers
     - 1,253, 177.7 um2
     - 546, 49.9 um2
   * - hold buffers
     - 1,719
     - 1,403
   * - register insertion at SS, late
     - 264.2 to 311.7 ps, mean 292.3 ps
     - 260.6 to 324.0 ps, mean 285.7 ps
   * - register skew at SS, FF
     - 47.6 ps, 21.7 ps
     - 63.5 ps, 48.6 ps
   * - setup at SS, hold at FF (flow's report)
     - +4.3 ps, +3.0 ps
     - +50.6 ps, +2.8 ps
   * - worst register clock edge at TT
     - 24.7 ps
     - 159.0 ps, 3,587 register clock pins over 60 ps

A reading of the change by a reviewer who had no part in it found the fault at global route (design review, rows R19 to R21): the global router puts the 120 entry leaves, up to 29 by 54 um, on M2 and M3, and nothing in the flow measures a register's clock edge.
The routed partition confirmed it with the extracted wires of sign-off's parasitics at TT: 159.0 ps at ``g_sector[2].g_local[0].u_fifo.g_entry[9].stored[40]``.
The run was stopped at 00:50, before the partition's sign-off had ended, and the top, which had started to place, was not judged.
The same reading found that the planned scan enable tree named each buffer after the net it drives, which no Verilog reader accepts: the partition's sign-off had already stopped reading the routed netlist on it (``Cannot add cell '\\scan_enable_tree_0_0' because a signal with the same name was already created``), and every read of the SPEF left those nets unannotated (design review, row R22).
Commit ``6838615`` names the buffers apart.

The fix, judged at global route
-------------------------------

.. list-table::
   :header-rows: 1

   * - trial on run 018's placement
     - worst register clock edge at TT
     - skew at SS, FF
     - mean insertion at SS
     - hold buffers
     - cells, um2
   * - F1: four BUFx4f leaves of at most 17 registers under each ICGx1
     - 37.5 ps
     - 43.8 ps, 32.9 ps
     - 367.6 ps
     - 1,591
     - 5,533.7 (clock buffers 1,161: the gates' nets, named with escaped brackets, were not skipped)
   * - F2: as F1, with each gate's net renamed ``entry_gate_N``
     - 40.6 ps
     - 53.0 ps, 34.9 ps
     - 385.1 ps
     - 1,806
     - 5,470.2
   * - F3: as F2, with each gate made an ICGx4
     - 41.3 ps
     - 45.6 ps, 23.2 ps
     - 332.8 ps
     - 1,237
     - 5,417.0 (54.9%)

In F2 the ICGx1 took 80 to 97 ps at SS to drive its four leaves, with edges up to 174 ps, and the tree builder held every register about 50 ps later to match, which cost 570 more hold buffers at the tree.
Commit ``eb50d8c`` takes F3.
A first start of run 019 at 01:12 on it was stopped at 01:21, at global route, for the naming fault above, and run 019 started again at 01:21 on ``6838615``.

Not checked
-----------

The partition of run 018 was not signed off, and no top was built on it.
The trials' figures are the flow's estimates at the tree and at global route, and the clock edges at global route were read in an own session with the route guides and the kit's TT Liberty.
