Run 005: partition from placement to GDS
========================================

The partition of run 002 was taken through scan stitching, clock tree, routing and fill to GDS, and signed off in full.
Eight threads were used.

Scan
----

Global placement now ends by stitching the 10,056 scan flops into the 8 chains by location.
The flops are cut by height into 8 bands of equal count, and each band is walked in strips of about 8 rows, right and then left, so that every chain starts and ends at the left edge beside its ports.
Each scan port has a buffer beside its pin, and the 152 shared tie cells that held the scan inputs low are removed.
SDFH has only QN, so every stage inverts the shifted data.

.. list-table::
   :header-rows: 1

   * - chain
     - flops
     - chain wire (um, cell to cell)
   * - 0
     - 1,257
     - 1,835
   * - 1
     - 1,257
     - 1,394
   * - 2
     - 1,257
     - 1,188
   * - 3
     - 1,257
     - 1,134
   * - 4
     - 1,257
     - 1,127
   * - 5
     - 1,257
     - 1,138
   * - 6
     - 1,257
     - 1,155
   * - 7
     - 1,257
     - 2,550

Chain 7 takes the band that holds the bank channels, so its wire is the longest.
The placement check, the floorplan check with its damaged-copy test and ``signoff run --early`` pass on the stitched placement.

Clock tree
----------

The tree is built of BUFx12 with clock wires estimated as M5.
The bank clock pins are taken off the clock net before the tree is built and hung on the register tree afterwards.
The first attempt hung each pin on the leaf that clocks most of the registers feeding it.
All six ``rclk`` pins then went to one leaf, because the read address registers are shared, and 150 fF on one BUFx12 clocked those banks up to 390 ps late::

    -392.12 target latency g_pair[2].g_local[1].u_bank.u_ram.u_macro/rclk ^
    [INFO RSZ-0032] Inserted 5774 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Each bank clock pin now has a BUFx12 of its own beside it, driven from the parent net of the nearest ungated leaf, so the pin is clocked like one more leaf.

After the tree, 7,711 of the 8,586 hold endpoints were scan inputs.
The SI hold time is about 5 ps and clock to QN about 28 ps at FF, so most scan hops read 0 to 10 ps of slack and need one buffer to keep the 10 ps hold margin.
Timing repair after the tree therefore may add buffers up to 40% of the cells, and it added 11,210.

Results
-------

Timing after each stage, setup at SS and hold at FF (both corners are repaired, and the other figures were never worse):

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS at SS
     - hold WNS / TNS at FF
     - hold WNS at SS
     - parasitics
   * - detailed placement (run 002)
     - +26.5 ps / 0
     - -16.3 ps / -3,755.5 ps
     -
     - placement estimate, ideal clock
   * - clock tree, before repair
     - -57.7 ps / -2,819.5 ps
     - -34.8 ps / -23,686.1 ps
     - -37.0 ps
     - placement estimate
   * - clock tree, after repair
     - +0.4 ps / 0
     - +7.4 ps / 0
     - +23.0 ps
     - placement estimate
   * - global route, after repair
     - -4.7 ps / -50.5 ps
     - +9.9 ps / 0
     - +23.0 ps
     - global routes
   * - detailed route
     - +14.5 ps / 0
     - +5.2 ps / 0
     - +24.0 ps
     - extracted, read for each corner
   * - sign-off
     - +14.9 ps / 0
     - +5.2 ps / 0
     - +24.0 ps
     - extracted by sign-off

The largest setup skew before repair was at a clock gate's enable pin, since the gates are clocked about 140 ps ahead of their flops.

.. list-table::
   :header-rows: 1

   * - clock tree at the register clock pins
     - SS, late
     - FF, early
   * - insertion after the tree (estimate)
     - 309.4 to 344.5 ps, mean 330.1 ps
     - 151.8 to 170.7 ps, mean 158.1 ps
   * - skew after the tree (estimate)
     - 35.1 ps
     - 18.9 ps
   * - insertion after detailed route
     - 269.9 to 313.2 ps, mean 294.8 ps
     - 135.4 to 156.9 ps, mean 144.5 ps
   * - skew after detailed route
     - 43.3 ps
     - 21.4 ps
   * - bank clock pins after detailed route
     - 293.0 to 315.3 ps
     - 149.1 to 162.5 ps

Sign-off reads a mean register arrival of 273.5 ps at SS, 38.2 ps of skew, 21.5 ps of port skew and 22.5 ps of clock slew.

Global routing needed its extra iterations and ended with no overflow, at 29% of the resources (M2 39%, M3 44%, M4 24%, M5 20%, M6 11%).
The congestion map is ``images/005_partition_congestion.png``, in fifths of capacity, with the banks drawn full by their obstructions and the densest cells along the broadcast pin registers at the left edge.
Detailed routing converged in 6 iterations (14,798, 2,016, 1,543, 42, 7, 7 and then 0 violations) and took 62 min 43 s, most of the run.

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - global placement with stitching, resizing, detailed placement
     - 2 min 2 s, 51 s, 50 s
   * - clock tree and repair
     - 2 min 12 s
   * - global route and repair
     - 4 min 41 s
   * - detailed route
     - 62 min 43 s
   * - fill, final report, GDS
     - 9 s, 1 min 53 s, about 2 min

The routed partition has 38,132 placed cells of 6,376 um2 and is 62.2% used (52.8% placed), with 244,059 um of signal wire.

Figures up to global route rest on estimated parasitics, and all rest on the banks' typical-only timing with its 10% derate, so they are estimates.

``signoff run`` on this database gives SIGNOFF FAIL on three checks, and passes the other 25:

- ``electrical``: 69 pins over the 320 ps slew limit at SS (19 at TT). 64 are SE pins of the FIFO entry flops behind one scan enable buffer (``place5433``, BUFx6f driving 85 pins over 13 x 10 um) at up to 387.5 ps. The other five are AOI22x1 outputs driving 60 to 66 um nets. Repair at global route met them on estimated parasitics, and the routed wires are slower. A slew margin for repair before routing, or a repair round on the routed database, is the fix.
- ``ir``: 1.017% of drop on VDD against 1.0%, 7.12 mV, at ``bank_clock_buffer_10`` and ``_11``, two BUFx12 side by side in the top row of the channel beside bank (2, 1). Spreading the bank clock buffers apart and away from the top row is the fix.
- ``record``: the table of sign-off runs has no row for the partition yet.

DRC found no marker beyond the stock ones (16,415), and LVS, routing and both modes' timing passed.
Not checked here: the scan shift simulation through the chains, and flat timing with the top.
