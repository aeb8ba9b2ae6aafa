Run 002: partition placed at FIFO depth 10
==========================================

``FIFO_DEPTH`` went from 8 to 10 after run 001, and the partition outline was derived again from the synthesized area.
Synthesis gives 24,030 standard cells of 5,101.2 um2 after the scan flop swap, plus six banks of 1,685.4 um2, so 52% utilization needs 13,051 um2 of core.
The banks must keep their pins on M4 tracks, which repeat every 8 rows, with their tops flush with the core edge, so the height steps by 8 rows from the 388 rows of run 001.
At 412 rows (111.24 um) the width is 2,173 sites (117.342 um), and the core is 117.342 x 111.24 um in a die of 117.666 x 111.78 um.
A squarer 420-row core was not taken, because the top's L keeps its planned rows of partitions only while a partition is at least 5.4 um wider than it is tall.

Run 001 left the lane registers up to 33 um above their pins and ``reg_rdata`` about 45 um from its pins.
The registers that ports drive or that drive ports are now found by tracing the netlist from each port, placed in boxes beside their pins and locked before global placement, then unlocked ahead of repair and legalization.
A first attempt with exclusive fences stopped global placement::

    [ERROR GPL-0304] ...

so the boxes are plain placements instead.

.. list-table::
   :header-rows: 1

   * - figure
     - run 001 (depth 8)
     - run 002 (depth 10)
   * - core (um)
     - 110.376 x 104.76
     - 117.342 x 111.24
   * - cells placed, taps and banks aside
     - 21,432
     - 24,487
   * - utilization
     - 52.8%
     - 52.8%
   * - setup WNS / TNS at SS
     - +36.4 ps / 0
     - +26.5 ps / 0
   * - hold WNS / TNS at FF
     - -16.5 ps / -4,048 ps
     - -16.3 ps / -3,755.5 ps
   * - worst input register from its pin
     - 65.9 um
     - 9.6 um
   * - worst output register from its pin
     - 58.3 um
     - 13.4 um
   * - LVT / RVT / SLVT
     - 12,306 / 11,190 / 0
     - 12,116 / 12,371 / 0

Figures rest on estimated parasitics and ideal clocks, with the banks' typical-only timing derated by 10%, so they are estimates.
The hold misses are all at bank input pins, whose 50 ps hold time is left to repair after the clock tree.
The placement check, the floorplan check with its damaged-copy test, and ``signoff run --early`` passed on this database.
The partition's timing views for the top are written from it with ideal clocks and must be written again after the clock tree.
