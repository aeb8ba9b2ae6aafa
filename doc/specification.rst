Lyttelton-EBR Specification
===========================

Lyttelton-EBR is the event-buffer router of a Level-1 correlator chip, built in ASAP7 for 1.06 GHz.
It takes six sector streams of 64-bit objects and one muon stream, assigns each object to one or more of eight eta-phi regions, buffers every region's objects for one event in double-buffered SRAM banks, and sends each region's event as a burst on four lanes in a fixed 64-cycle slot.
The top level ``ebr_top`` holds four identical hardened partitions ``ebr_partition`` (``u_part0`` to ``u_part3``), and partition p owns global regions 2p and 2p+1.
The design has about 112,000 placed cells (24,000 in each partition and 16,000 in the top) and 28 SRAMs.

The ports, the register map and every rule that can be seen at the ports are given in the Lyttelton-EBR Interface.
This document is the implementation plan.

Data flow
---------

**Top.**
Sector and muon inputs are registered beside their pins.
The event logic takes the boundary from any sector marker, accepts it when at least 150 cycles have passed since the last accepted one, and loads the active bound set from the shadow set when a COMMIT is pending.
The region assignment compares each object and the muon with the eight active bound sets and registers an 8-bit region mask for each.
The broadcast launch register in the hub holds the six objects, the mask bits of every partition and the boundary (384 + 48 + 1 = 433 bits).
Partition p receives the six objects, its own 12 mask bits and the boundary (397 bits), all four in the same cycle.
No retiming stage is planned in the broadcast.

**Partition.**
Each partition has twelve FIFOs, one for each sector s and local region l, of ``FIFO_DEPTH`` = 10 entries and 65 bits (object and event parity).
The depth was set at the first synthesis, within the accepted range of 6 to 10, as the one that comes nearest 24,000 placed cells per partition (depth 8 gave 21,432).
An object is pushed when its mask bit is set, and a full FIFO drops it and counts it.
Each FIFO keeps its fill level in a named register ``occupancy``, and each entry has its own clock gate.
Sectors share banks in pairs, so bank (k, l) takes FIFOs (2k, l) and (2k+1, l).
Each bank is one ``fakeregfile_128x64`` addressed by ``{half, index[5:0]}``, where the half is the entry's event parity, and each bank keeps a fill count for each half.
The arbiter of a bank (module ``ebr_bank_arbiter``, kept as a hierarchy) grants one FIFO head per cycle.
A draining head wins over a new one, and heads of the same kind alternate by the flop ``rr_next``.
The granted head is popped, and in the next cycle it is written at the fill count of its half, which increments.
A granted head whose half already holds 64 is dropped and counted instead.
Grant, pop and fill count close in one cycle.

At the boundary (cycle B, the boundary in the partition input register) the write parity toggles and the fill count of the new half clears.
The draining entries, at most ``2 * FIFO_DEPTH`` (20) per bank, are written one a cycle from cycle B on.
Readout starts 3 cycles after the swap.
In slot cycle j (cycle B+3+j) the three banks of local region ``j div 64`` read entry ``j mod 64`` of the old half, and a bank's word is valid when the entry is below that half's fill count.
Since a grant is written one cycle after it is made and the drain adds one entry a cycle from cycle B, the reader trails the writer by at least one cycle with one cycle to spare.
The compaction register packs the valid words onto lanes 0 to 2 in bank order, and the lane register drives the lane pins of the top.
The half is written again only after the next accepted boundary, when both of its slots have gone out.

**Muons.**
The muon takes the same bounds and pipeline as the objects up to the region mask.
Four ``fakeregfile_64x64`` stores at the top, one for each partition, are addressed by ``{half, entry[4:0]}``.
A muon that matches either region of partition p is written once into store p, and a 2-bit region mask for each entry is kept in flops beside the store (64 entries by 2 bits).
Each region counts its muons up to 16, so a half never holds more than 32.
The halves swap with the boundary in the mask register, and the new half's counts, write pointer and masks clear.
In a region's slot the reader takes, one a cycle, the lowest remaining entry of the old half whose mask has that region, and the muon lane register beside the lane pins sends it.

**Register block.**
The ``clk_cfg`` side of the register port holds the handshake state machine, the STATUS register and the hold registers of the request.
Its request crosses to the core through a two-flop synchronizer, with address, data and write flag held stable, and the core acknowledge returns the same way.
The register block in the core domain holds the shadow and active bounds, ``pending``, ``loaded``, the top's 17 counters and the register bus to the partitions.
It answers an access to its own registers in the cycle after it sees the request rise, and a partition counter read 4 cycles after, the time that ``reg_read`` takes to go out and be registered at the partition pin and ``reg_rdata`` to be loaded and captured at the top.
Counters are ``ebr_drop_counter`` instances with a holding register each.
A SNAPSHOT write drives ``reg_snapshot`` from a register, and the top's own counters take the same pulse one cycle later, so every counter of the block snapshots in one core cycle.

Pipeline and latency
--------------------

Cycle c0 is the cycle in which the marker is at the sector pins.
Each row names the register that holds the marker cycle's data in the given cycle.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - cycle
     - level
     - register
   * - c1
     - top
     - Sector and muon input registers beside the pins (valid and event reset). The accept is computed from them and a registered flag for 150 cycles, and the active bounds load at the end of c1 when the boundary is accepted with ``pending`` set.
   * - c2
     - top
     - Event decision, data, valid and boundary.
   * - c3
     - top
     - Region masks, masked with valid and ``loaded``. Unmatched objects and muons and muon drops are counted, and the muon halves swap.
   * - c4
     - top
     - Broadcast launch register (433 bits). Muon write into its store.
   * - c5 (B)
     - partition
     - Partition input registers. Parity toggles and the new half's fill count clears.
   * - c8
     - partition
     - First read address in the banks (slot cycle 0).
   * - c9
     - partition
     - SRAM read data. First muon read address at the top.
   * - c10
     - partition
     - Compaction register. Muon read data.
   * - c11
     - partition
     - Lane register at the lane pins. Muon lane register at the top.

The first word of an event's first slot is at the lane pins in cycle c11, so ``first_slot_cycles`` is 11 against a limit of 20.
The schedule of one boundary takes 128 slot cycles, within the 150-cycle minimum between events.

The block takes six objects every cycle and has no backpressure.
A bank takes at most one write a cycle and 64 objects per event, so a region sends at most 192 objects and 16 muons per event.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 22 18 12 30

   * - wrapper
     - macro
     - size (um)
     - count
     - use
   * - ``ebr_bank_ram``
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 6 per partition, 24
     - region banks, both halves
   * - ``ebr_muon_ram``
     - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 4 at the top
     - muon stores
   * - ``ebr_clock_gate``
     - ``ICGx1_ASAP7_75t_R``
     -
     - 120 per partition and enable groups
     - FIFO entries, test enable from ``scan_en``
   * - ``ebr_sync``
     - two scan flops
     -
     - one per crossing bit
     - resets and register port

Both memories read synchronously (address at one edge, data after it, held while ``read_enable`` is low) and write at the edge.
A read and a write of one address at the same edge return unknown data, and the design never issues one.
Their read and write clocks are both ``clk_core``, and their pins are on M4 along one long edge.
The project models them with the pins of their LEF view, because the kit's Verilog has other ports.
Their Liberty is typical only, so timing takes a 10% derate on them, and every figure that rests on it is an estimate.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - clock
     - period
     - drives
   * - ``clk_core``
     - 943 ps (``func``), 10 ns (``shift``)
     - the data path, the register block and every partition
   * - ``clk_cfg``
     - 10 ns
     - the ``clk_cfg`` side of the register port

The clocks are asynchronous, and only the register port and the resets cross between them, each bit through ``ebr_sync``.
Mode ``func`` holds ``scan_en`` at 0 at both levels. Mode ``shift`` runs both clocks at 10 ns and times ``scan_en`` as a ``clk_core`` input with that mode's budget, so its tree and the clock gates' test enables are checked there. The flow leaves ``scan_en`` free, so that its net gets slew and hold repair (in the partition it first gets a buffer tree planned by location, 512 BUFx3 of at most 24 loads, 32 BUFx6f and 2 BUFx12, in place of the 1,282 buffers that repair grew on it in run 017), and at the top it repairs hold on ``scan_en`` against the shift mode's minimum input delay of 0, which the functional constraints do not give.
The top flow also keeps 10 ps more hold margin at the muon memories' inputs than elsewhere, because one of their address pins lost 10.8 ps from the flow's estimate to the routed top in run 010.

Every flop is a scan flop without an asynchronous reset.
``rst_core_n`` passes an ``ebr_sync`` on ``clk_core`` and then, in parallel, the register ``core_reset_n_q`` for the top logic and one ``rst_n`` register for each partition, which the partition registers once more at its pin.
``rst_cfg_n`` passes an ``ebr_sync`` on ``clk_cfg`` and one register to the ``clk_cfg`` side.
Data registers qualified by a valid flag have no reset.

Both resets must be held low for at least 40 ns (4 ``clk_cfg`` periods) with both clocks running.
The core reset needs 2 cycles of synchronizer and 2 of distribution before the partitions are in reset.
The ``clk_cfg`` side must also see ``core_ready`` fall, which takes about 3 core cycles and 3 ``clk_cfg`` edges (33 ns), so that ``core_reset_seen`` records every core reset.
The ``clk_cfg`` reset holds the request to the core low long enough for the core's acknowledge to fall and return through its synchronizer, so the ``clk_cfg`` side leaves reset with the handshake idle.

A reset of the core domain alone clears every ``clk_core`` register, and the ``clk_cfg`` side refuses requests until ``core_ready`` returns and records the reset in STATUS.
A reset of the ``clk_cfg`` side alone leaves the core domain, its bounds and its counters running.
What each reset does at the ports, with its timing in edges, is given in the Lyttelton-EBR Interface, section Resets.

Floorplan
---------

Utilization of a level is the area of its placed standard cells and macros over its core area.
At the top the partitions count as placed blocks at their outline, and the core is the L without the notch.
The partitions are at 52% and the top at 54%.
The plan's first sizes rested on cell estimates (24,000 cells of about 0.179 um2 per partition, 16,000 in the top).
The partition synthesizes close to its estimate, and the top's own logic to 22,222 cells (19,505 logic cells and 4,265 flops), so the top's planned size is corrected to 22,000 cells.
Region assignment holds most of the difference: the six sectors' objects are matched against the bounds of eight regions, with the duplication for overlap bands, which takes about half of the top's logic, and the muon store's entry masks and lists about a quarter.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - top unit, synthesized alone
     - generic gates
     - flops
   * - ``ebr_region_assign``
     - 10,906
     - 967
   * - ``ebr_muon_store`` (memories excluded)
     - 5,176
     - 1,086
   * - ``ebr_reg_block``
     - 1,311
     - 44
   * - ``ebr_top_counters``
     - 1,124
     - 544
   * - ``ebr_bounds``
     - 1,094
     - 640
   * - ``ebr_sector_input``, ``ebr_broadcast``, ``ebr_cfg_port``, ``ebr_event_ctrl``, ``ebr_reset_ctrl``
     - 1,141
     - 990

The gate counts come from Yosys's generic synthesis of each unit alone with two-input gates and multiplexers, so they show the units' shares rather than the flow's cell count.
The outlines below are derived by the same rules from the cell area measured at the first synthesis at ``FIFO_DEPTH`` 10.

The RTL is frozen at that synthesis, at commit ``a1526b3`` with ``FIFO_DEPTH`` 10.
The partition synthesizes to 24,030 cells, and its core of 117.342 x 111.24 um (13,053.1 um2) is 52.0% used.
The top's L lies in a bounding box of 534.6 x 267.3 um (142,898.6 um2) with the notch from (267.3, 133.65), and its core of 105,878.4 um2 is 53.9% used once placed.
A later change to the RTL needs a reason from a report, a review or a failing test.

Partition
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - value
   * - standard cells after the scan flop swap (24,030 cells)
     - 5,101.2 um2
   * - six 128x64 banks (8.36 x 33.6 um)
     - 1,685.4 um2
   * - placed area
     - 6,786.6 um2
   * - core area at 52%
     - 13,051 um2
   * - height, 412 rows of 0.27 um
     - 111.24 um
   * - width, 13,051 um2 over 111.24 um, 2,173 sites of 0.054 um
     - 117.342 um (52.0%)
   * - die, with the row and site margins
     - 117.666 x 111.78 um

The height steps by 8 rows, because the banks keep their M4 pins on tracks that repeat every 8 rows while their tops stay flush with the core edge.
A core of 420 rows would be squarer, but the top keeps its planned rows of partitions only while a partition is at least 5.4 um wider than it is tall.
The outline is the die, with pins on its left and bottom edges (orientation N).
The broadcast, register bus, clock, reset and test pins (397 + 23 + 19 = 439) are on the left edge, and the lanes (197) on the bottom edge.
Every input and output is registered within about 20 um of its pin, and the placed partition has its farthest pin register 13.4 um from its pin.
Each lane pin is driven by a BUFx6f port buffer and carries 30 fF in the partition's constraints, since the top's first leg from a lane pin is up to 100 um (27.8 fF in run 013); port buffering's BUFx2 took 431 ps from the clock pin to the lane pin with a 226 ps edge at that load.

The six banks stand in a row along the top edge, their tops 0.15 um under the core edge, in three groups.
Group k is bank (k, 0) in FN and bank (k, 1) in N, so their pin edges face a shared channel of 15.02 um (433 sites) that holds both banks' write and read registers and hold buffers.
A group is 588 sites (31.75 um) wide.
Rows shorter than 14 um get no tap cells, so the groups abut back to back, and rows stop 0.486 um from the pin edges so that the channel rows keep 14 um.
The bank row (95.25 um) stands against the right edge and leaves a 22.1 um row segment at the left edge for the broadcast input registers.
The channel is 15 um rather than 14 um to give room for the 424 macro pin nets of a group.

The four FIFOs of sector pair k stand below group k.
The broadcast registers run along the left edge, and the compaction network and lane registers along the bottom edge above the lane pins.
Placement puts each bank arbiter among the FIFO heads below its channel, and a blockage of 4 rows over at least 5.4 um is kept free just above every arbiter through global placement, for Revision B, whose logic is about 12 um2 per partition.

Top
~~~

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - value
   * - four partitions at their outline (117.666 x 111.78 um)
     - 52,610.7 um2
   * - top standard cells (24,066 cells at synthesis, as placed)
     - 3,721.5 um2
   * - four 64x64 muon stores (8.36 x 28.0 um)
     - 936.3 um2
   * - placed area
     - 57,268.5 um2
   * - core area at 54%
     - about 106,050 um2
   * - L in a 534.6 x 267.3 um die, notch from x 267.3 and y 133.65
     - 105,878.4 um2 of core (53.9% placed)
   * - free area, for routing and repeaters
     - about 48,600 um2

The top's own logic is larger than its estimate of 16,000 cells, mostly because the region match compares seven streams with eight bound sets (four 10-bit comparisons each, about 10,600 cells).
With partition width W, the planned rows of partitions, channels and strip need an L of at least 4W + 57 by 2W + 28.5 um (527.66 x 263.83 um), so the 54% outline holds them with a little more room in the strip and the band above ``u_part3``.
The outline is a 2:1 rectangle whose top-right quarter, the notch, holds the link deserializers.
The left half holds two partition columns: a 2 um margin, ``u_part2`` and ``u_part0``, a 12 um channel, ``u_part1`` and a 17.96 um strip.
Vertically the left column holds a 20 um strip, ``u_part2``, a 12 um channel, ``u_part0`` and a margin of about 10.8 um.
The hub fills the bottom-left quarter to the right of ``u_part2`` and the band below ``u_part1``.
It holds the sector input registers, the event logic and region assignment, the broadcast launch register, the muon stores and the register block.
Three partitions stand against the hub, so every partition's feed is short and crosses at most one channel.

.. list-table::
   :header-rows: 1
   :widths: 12 16 10 28 18 16

   * - instance
     - origin (um)
     - orientation
     - outline (um)
     - pin edge faces
     - feed
   * - ``u_part2``
     - 2.022, 20.016
     - FN
     - x 2.0 to 119.7, y 20.0 to 131.8
     - hub, to its right
     - direct
   * - ``u_part3``
     - 269.328, 4.08
     - N
     - x 269.3 to 387.0, y 4.1 to 115.9
     - hub, to its left
     - direct
   * - ``u_part1``
     - 131.67, 143.664
     - FN
     - x 131.7 to 249.3, y 143.7 to 255.4
     - strip at x 249.3 to 267.3
     - up the strip
   * - ``u_part0``
     - 2.022, 143.664
     - FN
     - x 2.0 to 119.7, y 143.7 to 255.4
     - channel at x 119.7 to 131.7
     - up the channel

FN mirrors the partition about its vertical axis, so its pin edge faces right while its banks stay at the top and its lanes at the bottom.
The channels between partitions are 11.87 um and 11.98 um wide.
The channels and strips carry only wires, and long top nets stay on M4 to M7 with repeaters in the hub and the bands.
Each partition feed is 439 nets (397 broadcast, 23 register bus, 19 clock, reset and test).
Every broadcast input of ``u_part0`` and ``u_part1`` has a BUFx4f repeater at the foot of its feed, in the hub's rows within 16 um to either side of the feed, 3 to 30 um below it and at least 16 um from the notch.
The rest of the foot of the strip to ``u_part1``, from those repeaters to the notch and 30 um deep, holds no cell (a placement blockage), since sectors 0 to 2 enter beside it at the notch's corner and their wires cross it: with the sector registers and their hold buffers in it, 57% of its rows used, one leg routed 190 um for the 88 um to its pin and reached 350.3 ps at SS (run 020).
The repeaters are placed with the pins and held through global placement, and the wire from each repeater to its pin is kept from repair.
In run 021 the legs into ``u_part0`` route 144 um at most, and those into ``u_part1``, which turn from the repeaters left of the strip into it, up to 186 um, 171 of the 397 over 1.3 times the distance between their ends; the worst reaches 295.8 ps at SS against 320 ps.
Repair had placed its own buffers on rows at the far end of the strip to ``u_part1``, and in run 010 a broadcast wire into ``u_part0`` ran 343 um round ``u_part1`` and reached its pin with a 733.7 ps edge.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - vertical feed path
     - width
     - M3 (36 nm)
     - M5 (48 nm)
     - M7 (64 nm)
     - tracks
     - nets
   * - channel to ``u_part0``
     - 12 um
     - 333
     - 250
     - 187
     - 770
     - 439
   * - strip to ``u_part1``
     - 17.96 um
     - 498
     - 374
     - 280
     - 1,152
     - 439

On M5 and M7 alone the channel has 437 tracks for 439 nets.
M3 is therefore allowed for both feeds, and no supply strap enters the channel or the strip.
The top-level global route confirms the feeds, with no congested cell in either.

.. list-table::
   :header-rows: 1
   :widths: 40 45 15

   * - top edge
     - pins
     - count
   * - notch vertical edge, y 133.65 to 143.66
     - sectors 0 to 2, on M4 and M6
     - 198
   * - notch horizontal edge, left end from x 267.3
     - sectors 3 to 5
     - 198
   * - left edge, y 0 to 20
     - muons, register port, ``clk_cfg``, ``rst_cfg_n``, scan
     - 165
   * - left edge, y 131.8 to 143.7
     - ``clk_core``, ``rst_core_n``
     - 2
   * - bottom edge
     - lanes, group p below partition p's column
     - 1,056

Both sector groups reach the hub within about 20 um.
The 17.79 um band above ``u_part3`` carries sectors 3 to 5 into the hub, and the muon lane registers of group 3 stand right of ``u_part3`` beside their pins.
``u_part3`` stands three rows above the halo that rows keep from it, so that the port buffers of its lanes have rows between it and its lane pins, and the strip under it is no feed channel.
``u_part2`` and ``u_part3`` drive their lane pins directly below them, and ``u_part1`` runs its lanes down through the hub.
Every lane pin that a partition drives has a port buffer beside it, placed with the pins and held there through global placement.
The pins of ``u_part0``'s lanes are on M7 below ``u_part2``, each beside the pin of the same lane of ``u_part2``.
The plan ran these lanes straight over ``u_part2`` on M7, but the global router treats every layer over a partition as blocked, M7 included.
They therefore come down the channel between ``u_part0`` and ``u_part1``, past ``u_part2``, and back along the strip below it, which routes without overflow.
Each of these 197 lanes has two repeaters, placed with the pins: a BUFx12f in the hub beside ``u_part2``'s upper right corner (x 119.7 to 133.7, y 107.8 to 127.8) and a BUFx6f in the strip under ``u_part2``'s right end (x 95.7 to 119.7).
Each of the three legs (about 30 to 110 um) is kept from repair, and the flow repairs these lanes against an outside budget of 495 ps in place of 470 ps.
Repair's own buffers on these lanes had been legalized up to 70 um off their way, and the lanes read +51 ps at global route and -59.1 ps routed in run 010.
Gathered at the foot of the channel, the same pins left a global-route overflow of 8,226.
The area right of ``u_part3`` (x 387 to 534.6) is routing room and repeater sites.

Clock tree
----------

``clk_core`` enters on the left edge of the top.
Each partition builds its own tree from its clock pin, to its flops, its FIFO entry clock gates and the read and write clocks of its banks, and its insertion delay is part of its timing view.
Below each of the 120 FIFO entry clock gates the partition's flow builds the tree itself before the tree builder runs.
The entry's 65 registers are split by location into four groups of at most 17, each group is clocked by a BUFx4f at its centre, and the gate, an ICGx4, stands at the centre of the four and drives them.
The tree builder skips the gate's net and the four leaves, takes the gates as sinks and balances them against the ungated registers.
Left to the tree builder, each entry had nine BUFx12 (1,080 of the partition's 1,394 clock buffers, 252 um2 in run 017).
A single BUFx16f for all 65 registers (run 018) gave leaves up to 53 um long, which the global router puts on M2 and M3, and clock edges of 159 ps at TT, and an ICGx1 driving the four leaves held the whole tree 50 ps later.
The top tree drives the top registers, the clock pins of the muon stores (hung on the register tree, not on a macro tree) and the four partition clock pins.
Each partition clock pin has a branch of its own from the root of the tree's macro side, two BUFx12 about 50 um apart with the last one beside the pin, so that the pin sees a short wire and an edge well inside the window of its view.
Registers on the two sides of a partition boundary must stand within 30 ps of each other.
The view's one insertion figure (``max_clock_tree_path``, 254.2 ps at SS in run 015) stands for every register of the partition, while the registers behind its ports see about 225 ps, and aimed with it the four branches left the partitions' broadcast input registers 12 to 37 ps before the top's broadcast registers (60.2 ps at SS in run 015).
Each view therefore comes with a table of the clock arrival at the registers behind each port bus, at the pin's edge of 10, 45 and 80 ps, and after the tree each branch gets a delay buffer at its head, of the LVT size that centres the skews of the partition's boundary pairs, as the top's registers and the table give them on estimated wires.
The estimates ordered run 015's four branches unlike the routed ones (the wire between a branch's buffers took 8.1 to 14.2 ps routed where the estimate gave 5.8 to 9.7 ps), so the routed top's final stage trims each branch by the threshold flavour of its cells on the extracted wires, which changes no footprint and no wire.
With LVT and RVT alone that trim moves a branch only later, by 9 to 12 ps a cell, so a branch that routes later than its aim stayed as it was: in run 016 the branches came 4.8 to 13.2 ps later than estimated, and ``u_part0`` ended 0.4 ps over the limit, and in run 017 it stood 8.2 ps later than its centre (30.4 ps at SS).
The top's database and repair corners therefore also hold the kit's SLVT cells, which the don't-use list bars from synthesis and every repair, so that the trim can move a branch earlier too, by about 7 ps a cell.
On run 017's routed top that trim takes one branch buffer of ``u_part0`` to SLVT and its worst boundary skew by the tables from 34.6 to 27.7 ps.
No branch shift narrows the spread of the top's own boundary registers, and on run 021's routed top the broadcast registers' clock arrivals spread over 48.3 ps at SS, which left every partition at 33.9 ps or more.
The trim therefore first moves the leaf buffers of the top's boundary registers, one flavour at a time: the leaf of the latest register faster or that of the earliest slower, whichever narrows the worst partition more, within the same setup and hold floors.
On run 021's top it moved 15 leaves (4 to SLVT, 11 to RVT) and two branch buffers, and the project's flat check reads 27.3 ps at SS and 18.7 ps at FF across the boundaries.
The clock leaves right of ``u_part3``, which clock the muon lane registers of group 3, hang on one BUFx12 under ``u_part3``, halfway along it.
That repeater is fed through a tap beside the driver of the tree net that brings those registers nearest the mean clock arrival of the port registers, and the tap's wire is kept from repair.
In run 010 the tree builder's net to them ran 186 um under ``u_part3`` and reached their leaves 88 ps after its driver, and those registers stood 55.8 ps after the port registers' mean against the 47.2 ps port skew limit.
The tree builder adds no dummy loads, and a leaf of ``clk_core`` whose registers see an edge over 50 ps after the tree is halved, with its buffer moved to the middle of the half that it keeps.
``clk_cfg`` has its own small tree near the left edge, whose registers stand partly at the register port and partly in the hub.
Each of its sinks is moved to the nearest leaf buffer after the tree is built, and a leaf with more than 12 sinks is split, since the tree builder's leaves spanned up to 106 um and broke the 60 ps limit on clock edges. Each leaf buffer then stands amid its sinks, since the tree builder left the leaf of four registers at the register port's left end 83 um from them, which took their edge to 61.5 ps at TT in run 013.

The partition's timing views are scalar Liberty tables, one corner a session.
Their data inputs are taken at the kit's 320 ps slew limit, which each view also sets on its pins so that the top repairs every partition input to it, and the clock pin at a window of 10 to 80 ps.
Their setup and hold values are measured again on the derated paths, because the tool that writes them leaves the 5% derate out of its checks.
Clock gates are ``ebr_clock_gate`` instances, with the test enable on ``scan_en``.

Power grid
----------

The partition grid has M1 and M2 rails and M5 and M6 straps, with its supply pins on M6.
The top has the same rails in its own rows, with an M2 to M5 via stack wherever a rail crosses an M5 strap, and adds M7, which joins the partitions' M6 pins.
Its M6 and M7 straps are dense where the current is high and M7 carries no signal wire, and sparse where the hub's long nets need M7.
Signal and supply routing end at M6 in a partition and at M7 at the top.

.. list-table::
   :header-rows: 1
   :widths: 10 12 14 64

   * - layer
     - width
     - pitch per net
     - where
   * - M5
     - 0.12 um
     - 5.4 um
     - the L outside the partitions, the feed channel and strip, and the muon stores
   * - M5
     - 0.12 um
     - 0.384 um
     - over the right half of each muon store, from 4.40 um right of its left edge
   * - M6
     - 0.288 um
     - 2.7 um
     - the hub's foot, between ``u_part2`` and ``u_part3`` from 3 to 45 um above the lower die edge
   * - M6
     - 0.288 um
     - 5.4 um
     - the rest of the L
   * - M7
     - 0.544 um
     - 1.35 um
     - the partitions, the channels between them and along the die's upper and left edges, the band above ``u_part3`` and the hub's foot
   * - M7
     - 0.544 um
     - 10.8 um
     - the hub above its foot, the strip below ``u_part2`` and the area right of ``u_part3``

The feed channel and strip get no straps above M4.
The row under the notch is cut at the notch's corner, because its upper rail would lie on the notch's edge, where the grid can place neither rail nor via.
M7 ends 1 um below the notch's horizontal edge, clear of the sector pins there.
The dense M7 of the hub's foot starts 3 um above the lower die edge, and the channel under ``u_part3`` keeps the sparse M7, so that the lane pins on M7 there are reached as before.

The static drop limit of 3% per rail is shared as 1.0% inside a partition and 2.0% at the top, because the drops of the two levels add.
Each 128x64 bank is taken at 1.5 mW (9.0 mW per partition) and each 64x64 store at 0.8 mW.
Sign-off adds the store's own Liberty power to that figure, so each store draws 6.6 mW, and the four stores make the lowest 35 um of the hub the densest load of the top at 5.3 W/mm2, against 0.7 W/mm2 in the rest of the hub and 4.3 W/mm2 in a partition.
The top is fed at a source on each M7 strap every 40 um along it, as a chip grid with M8 straps at a 40 um pitch would feed it.
The feed points are written from the top's floorplan into its sign-off configuration (``make top-power-sources``), 1,325 on VDD and 1,231 on VSS, and VSS's are offset by half the pitch.
VSS is therefore fed no lower than 40 um above the die's lower edge, and the dense M6 and M7 of the hub's foot carry the stores' ground current up to that row.
On the placed top of run 008, the drop analysis with this grid reads 10.8 mV on VDD and 10.4 mV on VSS (1.55% and 1.49%), both at a partition's supply pins.

Scan
----

Full scan uses scan flops throughout, and a chain never mixes ``clk_core`` and ``clk_cfg``.
Each partition has 8 balanced ``clk_core`` chains.
The top has 9 chains.
Chain i (0 to 7) runs through part of the top's own ``clk_core`` flops and through chain i of each partition, and chain 8 holds the ``clk_cfg`` flops.
A lockup latch is placed wherever a chain passes between clock branches.
The RTL ties the scan outputs to 0, and the flow inserts the chains.

The partition stitches its chains by location after global placement, 1,257 flops each.
Once its clock tree is built, each chain is reordered so that the flops of one clock leaf follow each other, which keeps seven of eight hops inside a leaf (8,771 of 10,048 in run 019), where they need no hold buffer.
The top stitches its own after global placement too: each ``clk_core`` chain passes through one chain of every partition, with a ``DLLx1`` lockup latch (``scan_lockup_*``) at every entry into and exit from a partition, five a chain.
Every top chain starts and ends on the free top flops nearest its own scan pins, because the scan ports carry the functional port budgets.
The partition order of each chain is the one with the least wire.
A synchronizer's second stage follows its first stage directly in the chain, so that the first stage feeds nothing else in shift and no lockup latch or chain end ever follows it.
The scan pins enter in the strip below ``u_part2``, where rows hold the repeaters of their wires to the hub.

A negative-level lockup latch in front of a partition gives the path to the partition's first flop half a cycle, which the functional clock does not allow.
The functional constraints therefore declare the partitions' scan inputs false paths.
This is true because each scan input reaches only the scan input (SI) of its chain's first flop, and every scan flop's scan enable follows ``scan_en``, which functional operation holds low.
The scan check proves both on the partition's netlist, and the shift mode times these paths.

Timing budgets
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - path
     - budget
   * - clock
     - 943 ps at SS (0.63 V, 100 C) with 5% OCV, 28 ps setup and 8 ps hold uncertainty. Hold also at FF.
   * - sector pin to input register
     - 943 - 330 - 28 = 585 ps
   * - muon pin to input register
     - 943 - 425 - 28 = 490 ps
   * - lane register to lane pin
     - 943 - 470 - 28 = 445 ps, through a port buffer beside each lane pin
   * - register port
     - 40% of 10 ns outside on each side, so 6 ns less uncertainty inside
   * - SRAM read
     - 218 ps (240 ps with the derate), into the compaction register only
   * - bank arbiter loop
     - about 600 ps of logic from head valid and parity through grant, pop pointer and fill count
   * - broadcast
     - launch register to partition input register, up to about 250 um, in one cycle
   * - partition hold
     - 6 ps of extra margin, since flat timing read scan hops inside a partition 4.1 ps worse than the partition alone; 10 ps at the bank inputs. After routing, every endpoint under 2 ps of hold slack at FF on the extracted wires has its launching register swapped from LVT to the RVT cell of the same footprint, ahead of the final report, so that no cell moves and no wire changes (run 015 left one scan hop at -2.2 ps; a hold buffer's route with the other wires kept did not converge)
   * - transition
     - 320 ps at SS

SLVT cells are limited to 25% of cells, so synthesis maps to LVT and RVT and SLVT is left to timing repair.

Revision B
----------

Revision B is the one functional change taken after netlist freeze.
It gives a FIFO at three-quarter full priority in its bank and then owes the other sector of the pair the next grant.
The grant order is drain, owed grant, three-quarter full (``occupancy`` of 8 or more), round-robin, and the last three apply only between heads of the same kind, so the drain and the reader's margin are unchanged.
The owed flop of a bank (``owed``, one per bank, naming the FIFO that ``rr_next`` points at) clears at the next grant not decided by the drain rule, also when the owed sector has no entry.
With the owed grant above the three-quarter rule, a sector that stays above three quarters takes at most every second grant while the other sector has a waiting head of the same kind.
The exact rules are given in the Lyttelton-EBR Interface, section Bank arbitration.

The change is about 100 gates and six owed flops per partition, all inside ``ebr_bank_arbiter``, and its inputs are existing nets, since ``occupancy`` is a named register.
Macros and the clock tree stay frozen, and at most 300 cells per partition are added or moved.
The new flops join the arbiters' clock leaf and scan chain and are placed in the free rows of the bank channels.
The frozen revision stays buildable as it is.
Revision B is an RTL patch applied to a copy and an ECO script on the routed partition, proved equivalent to the patched RTL and signed off again with the same limits.

The RTL patch (``eco/revision_b_rtl.patch``) changes the rules inside ``ebr_bank_arbiter`` and brings each FIFO's ``occupancy`` register to it as a new output of ``ebr_sector_fifo``, through ``ebr_bank`` and ``ebr_partition``.
The owed and three-quarter rules act only through the favoured FIFO, which is formed from flops alone, so the grant, pop and fill count still close in one cycle.
A netlist change can keep the frozen grant gates and feed them the favoured FIFO in place of ``rr_next``, which leaves the path from the heads to the grant as it is.
That matters because the partition's worst setup path (5.2 ps of slack in run 007) runs from a head through the grant to the write data register.
A fresh synthesis of the patched RTL with the partition's flow does not keep those gates, and its worst path through an arbiter is 66 ps longer at zero wire load (481.7 against 415.4 ps).
It grows the six arbiters from 66 to 168 cells, of which 6 are the new flops, and by 10.5 um2.

``make revision-b-sources`` rebuilds ``build/revision_b`` from the frozen sources on every call.
It copies the RTL, testbench, model, cases and design files, applies the RTL patch and then the testbench patch, generates the cases with ``--revision B`` and rewrites the design files to name the copy, and it stops at the first patch that does not apply.
Because the testbench takes at most twelve runs, runs that only Revision B writes replace the last frozen runs in its list.
The RTL checks of Revision B run from ``signoff/ebr_partition_b.toml`` and ``signoff/ebr_top_b.toml``, which keep the frozen limits.
The top's configuration names no layout files yet.
``make revision-b-arbiter-check`` proves that the revised arbiter grants exactly as the frozen one while neither FIFO of a pair is at three quarters alone, and that the proof fails once one of them is.

Revision B layout
~~~~~~~~~~~~~~~~~

Revision B's partition is Revision A's routed partition changed by a script, and ``make partition-b ECO_START=PATH`` builds and checks it from the routed database at PATH (by default the partition's own ``6_final.odb``) into ``build/ebr_partition_b``.
The patch itself is ``eco/arbiter_patch.sv``, the logic that feeds the frozen grant gates of one arbiter and updates its two flops, written over nets that the partition already has.
Favoured is built by hand from the occupancy flops' inverted outputs, so that it passes at most two inverting gates (OAI21 and AOI21) and reaches the grant gates no later than the heads do.
The update logic reads each head and occupancy net through a buffer of its own, to add one small load to nets that the grant path shares.
Yosys maps the rest to the flow's flavors, and the script places the same cells at each of the six arbiters.

For each arbiter the script removes the frozen next-state gates of ``rr_next`` (three cells), moves the two grant gates' ``rr_next`` pin to favoured, and adds the ``owed`` flop on the scan enable of ``rr_next``.
The ``owed`` flop is the SDFHx4 of ``rr_next``'s flavour, since it leads the grant and drives the patch's gates and the next scan input: at ``rr_next``'s SDFHx1 its edge was 110 ps and the grant missed setup by 36.8 ps at SS (run 015).
The partition's final stage then repairs any setup and hold miss left by flavour alone, as it does for Revision A.
The 23 new cells are spread with even gaps over the arbiter's free rows (the placement blockage that global placement left above it), which the script then removes, and every other cell stays locked while detailed placement checks them.

Each owed flop enters a scan chain directly after a neighbour and takes the neighbour's clock leaf, so that the new scan hop stays on one leaf.
The six neighbours belong to six different chains, which keeps the chains within one flop of each other (1,257 and 1,258 flops).
A neighbour must be clocked from the root of ``rr_next``'s clock, lie within 30 um of the free rows and have only scan inputs behind its scan hop.
Of those, the script takes the nearest flop of each chain and assigns the chains for the least sum of squared distances.
Four of the six ``rr_next`` leaves clock flops of a single chain, so some owed flops sit on a leaf of the same clock other than that of ``rr_next``.

The patch is routed in the database itself, as the partition's own flow routes the partition.
Fill is removed first, the incremental global route is opened, and after the patch every net whose pins changed loses its wires before the incremental global route closes, which gives those nets new global routes and keeps every other net's.
Every signal net then loses its wires, and the detailed route runs from the global routes with the settings of the partition's flow (at most 64 iterations, M2 to M6 for signals and M4 to M6 for clocks).
The router was first run with the other nets' wires in place, and it reworked the whole partition in every pass, did not converge and stopped on a pin without an access point (DRT-1231) of a net that the patch does not touch.
The stage lists every net whose wires differ from Revision A's beyond the patch's own, and it fails if the router ends with a violation or an unrouted net.
Fill, the flow's final report with extraction, the GDS and the timing of both corners follow.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - target
     - result
   * - ``partition-b-synth``
     - the patched RTL through the partition's synthesis, the netlist that sign-off compares with
   * - ``partition-b-eco``
     - ``6_final.odb``, ``.v``, ``.spef`` and ``.gds`` of Revision B, the nets that the patch routed again and those that the router rewired
   * - ``partition-b-equivalence``
     - proof that the netlist equals Revision B's RTL with ``scan_en`` held low
   * - ``partition-b-equivalence-fails``
     - the same proof, which must fail, on a copy with one favoured gate swapped
   * - ``partition-b-scan``
     - the scan shift check on the netlist
   * - ``partition-b-disturbance``
     - both databases compared instance by instance and net by net
   * - ``partition-b-disturbance-fails``
     - the same comparison, which must fail, with 301 more cells moved by a site
   * - ``partition-b-signoff``
     - ``signoff/ebr_partition_b.toml``, with Revision A's database as the frozen start

The equivalence proof reads the whole partition on both sides, matches every register by name (an instance ``NAME$_SUFFIX`` is RTL register ``NAME``), cuts the clock gates and banks at their pins, and proves every register's next state and every output.
An unmatched register or an unproven point fails it.
The disturbance check fails when more than 300 cells are added or moved, when a macro changes, or when a net's wiring changes without being among those that the script routed again, removed or found rewired by the router.
Fill is counted apart.


Revision B's top is Revision A's routed top as it stands, because the ECO keeps the partition's pins and outline and its abstract is the same file as Revision A's.
``make partition-b-views`` writes the abstract and the slow, fast and typical Liberty views from the ECO's routed database and its SPEF with the partition's view script, one corner a session, into the ECO's results folder (``PARTITION_B_RESULTS``, by default ``build/ebr_partition_b/results/asap7/ebr_partition/base``).
``make top-b`` copies Revision A's final top into ``build/ebr_top_b``, stops if the two abstracts differ, and runs the flow's GDS merge there with Revision B's partition GDS.
The top is not placed or routed again, so its database, netlist and SPEF are Revision A's, and only its GDS and its timing views change.
``signoff/ebr_top_b.toml`` judges that layout against Revision B's views and GDS, and its level check reads Revision B's partition sign-off in ``build/signoff_partition_b``.
``make check-flat-timing-b`` times the top with Revision B's partition netlist and SPEF in every copy.

``make handoff`` copies both revisions of both levels into ``build/handoff/revision_a`` and ``build/handoff/revision_b`` with the revision in every file name (``ebr_partition_revb_slow.lib``), and writes a SHA-256 manifest of every file.
It writes the top's views when they are missing or older than the top's database (``make top-views``, ``make top-b-views``), and never runs a flow step.
Nothing is written if a file is missing, if a top GDS is older than its partition's, or if a file that Revision B changes is equal in both revisions.
ASAP7 ships one extraction model, so each level has one SPEF, which is handed off under the name of each corner (SS, FF and TT).
