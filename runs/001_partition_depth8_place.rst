Run 001: partition placed at FIFO depth 8
=========================================

The first full-size run of ``ebr_partition`` went from RTL through detailed placement on the designed floorplan (110.376 x 104.76 um core, banks in three groups along the top edge) with ``FIFO_DEPTH`` at its planned value of 8.
Eight threads were used.

Two faults stopped the first attempts in detailed placement.
The 40% density limit that keeps room for hold buffers in the bank channels is read by the detailed placer as a full blockage, and 380 bank registers found no site::

    [INFO DPL-0034] Detailed placement failed on the following 380 instances:
    [INFO DPL-0035]  g_pair\[1\].g_local\[0\].u_bank.write_address_q\[4\]$_DFF_P_
    [ERROR DPL-0036] Detailed placement failed.

The limit is now removed once global placement ends, where it has already done its work.
The scan inputs were tied low through one LVT tie cell, and the floorplan step gives every load of an LVT tie a cell of its own, so 8,456 tie cells were placed and utilization rose to 56%.
The inputs are now tied through shared RVT tie cells, one for each clock gate's group of flops, which gave 519 tie cells.

Result of the run that passed (estimated parasitics, ideal clocks, scan flops and clock gates in):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after synthesis
     - 20,986 (8,448 flops, 96 clock gates, 6 banks)
   * - cells placed, taps aside
     - 21,432
   * - utilization (cells, taps and banks over the core)
     - 52.8%
   * - setup WNS / TNS at SS
     - +36.4 ps / 0
   * - hold WNS / TNS at FF
     - -16.5 ps / -4,048 ps, all at bank input pins, left to repair after the clock tree
   * - threshold flavours
     - 12,306 LVT, 11,190 RVT, no SLVT

The worst setup path is the 16-bit increment of a drop counter (``u_regs.g_counter[*].u_counter.live``), about 650 ps of half-adder ripple.
The arbiter loop has at least 183 ps of slack.

Decision: the placed count is 2,600 cells under the planned 24,000, so ``FIFO_DEPTH`` was set to 10, the value in the 6 to 10 range that comes nearest.
Depth 10 synthesizes to 24,036 cells, and the partition outline is derived again from that area (run 002).
Not checked in this run: the distance of the pin registers from their pins (the lane registers stood up to 33 um above the lane pins and ``reg_rdata`` about 45 um from its pins, against the plan's 20 um), and supply connections of the buffers that placement adds, which the placement check found unconnected and which are now connected after detailed placement.
