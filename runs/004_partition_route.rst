Run 004: partition from placement to GDS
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

RESULTS_TABLE

Figures up to global route rest on estimated parasitics, and all rest on the banks' typical-only timing with its 10% derate, so they are estimates.

NOTES
