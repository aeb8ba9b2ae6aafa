Lyttelton-EBR Interface
=======================

This document gives what is seen at the ports of ``ebr_top`` and ``ebr_partition``.
A testbench can be written from it alone.
Cycles are ``clk_core`` cycles unless a ``clk_cfg`` edge is named.
An input is at the pins in cycle n when it is sampled at the rising edge that ends cycle n, and an output is at the pins in cycle n when it is valid at that edge.
Cycle c0 is the cycle in which an accepted event marker is at the sector pins.

Ports of ebr_top
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, 943 ps in mode ``func``, 10 ns in mode ``shift``. The function is specified at 943 ps, and the 10 ns period serves scan shift only.
   * - ``clk_cfg``
     - in
     - 1
     -
     - Register port clock, 10 ns, asynchronous to ``clk_core``.
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Core reset, active low.
   * - ``rst_cfg_n``
     - in
     - 1
     - async
     - Register port reset, active low. Resets the ``clk_cfg`` side only.
   * - ``sec<s>_data``
     - in
     - 64
     - core
     - Object of sector s (s = 0 to 5), in the object format below.
   * - ``sec<s>_valid``
     - in
     - 1
     - core
     - ``sec<s>_data`` holds an object.
   * - ``sec<s>_event``
     - in
     - 1
     - core
     - Event marker. The object in the same cycle belongs to the new event.
   * - ``mu_data``
     - in
     - 64
     - core
     - Muon, in the object format.
   * - ``mu_valid``
     - in
     - 1
     - core
     - ``mu_data`` holds a muon.
   * - ``mu_event``
     - in
     - 1
     - core
     - Muon event marker. Checked against the sector markers only.
   * - ``cfg_req``
     - in
     - 1
     - cfg
     - Register request, four-phase.
   * - ``cfg_write``
     - in
     - 1
     - cfg
     - 1 for a write, 0 for a read.
   * - ``cfg_addr``
     - in
     - 10
     - cfg
     - Word address.
   * - ``cfg_wdata``
     - in
     - 32
     - cfg
     - Write data.
   * - ``cfg_ack``
     - out
     - 1
     - cfg
     - Request answered.
   * - ``cfg_err``
     - out
     - 1
     - cfg
     - Request refused, with no effect. Valid while ``cfg_ack`` is 1, else 0.
   * - ``cfg_rdata``
     - out
     - 32
     - cfg
     - Read data of a successful read. 0 on writes, on errors and while ``cfg_ack`` is 0.
   * - ``lane<p>_data``
     - out
     - 256
     - core
     - Lanes of partition p (p = 0 to 3). Bits ``64i+63:64i`` carry lane i (i = 0 to 2), bits 255:192 the muon lane. A lane that is not valid carries 0.
   * - ``lane<p>_valid``
     - out
     - 4
     - core
     - Bit i marks lane i valid, bit 3 the muon lane.
   * - ``lane<p>_start``
     - out
     - 1
     - core
     - First cycle of a region slot.
   * - ``lane<p>_region``
     - out
     - 3
     - core
     - Global region of the slot, ``{p[1:0], l}`` with l the local region. ``{p[1:0], 0}`` outside slots.
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable. 0 in mode ``func``, 1 in mode ``shift``.
   * - ``scan_in``
     - in
     - 9
     -
     - Scan chain inputs. Chains 0 to 7 are on ``clk_core``, chain 8 on ``clk_cfg``.
   * - ``scan_out``
     - out
     - 9
     -
     - Scan chain outputs. 0 in the RTL, since the flow inserts the chains.

Lanes 0 to 2, ``lane<p>_valid[2:0]`` and ``lane<p>_start`` come from the pins of partition p without a register at the top.
The muon lane and ``lane<p>_valid[3]`` come from a register at the top.

Ports of ebr_partition
----------------------

Every input is registered at the pin, so an input at the pins in cycle t takes effect in cycle t+1.
Every output comes from a register.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock.
   * - ``rst_n``
     - in
     - 1
     - core
     - Synchronous reset, active low, driven by a register at the top.
   * - ``brd_data``
     - in
     - 384
     - core
     - Object of sector s in bits ``64s+63:64s``.
   * - ``brd_region``
     - in
     - 12
     - core
     - Bit ``2s+l`` is set when object s belongs to local region l of this partition. An object with no bit set is not an object.
   * - ``brd_event``
     - in
     - 1
     - core
     - Accepted event boundary. Objects in the same cycle belong to the new event.
   * - ``reg_addr``
     - in
     - 5
     - core
     - Counter index for ``reg_read``.
   * - ``reg_read``
     - in
     - 1
     - core
     - One-cycle read request.
   * - ``reg_snapshot``
     - in
     - 1
     - core
     - One-cycle snapshot request.
   * - ``reg_rdata``
     - out
     - 16
     - core
     - Holding register of the counter read last. 0 after reset.
   * - ``lane_data``
     - out
     - 192
     - core
     - Lane i in bits ``64i+63:64i``, 0 when lane i is not valid.
   * - ``lane_valid``
     - out
     - 3
     - core
     - Bit i marks lane i valid.
   * - ``lane_start``
     - out
     - 1
     - core
     - First cycle of a region slot.
   * - ``lane_select``
     - out
     - 1
     - core
     - Local region of the slot, 0 outside slots.
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, also the test enable of every clock gate.
   * - ``scan_in``
     - in
     - 8
     -
     - Scan chain inputs, unused in the RTL.
   * - ``scan_out``
     - out
     - 8
     -
     - Scan chain outputs, 0 in the RTL.

In ``ebr_top`` partition p is instance ``u_part<p>``, and its broadcast carries, for object s, the matches of global regions 2p and 2p+1 in ``brd_region[2s]`` and ``brd_region[2s+1]``.
The broadcast is at the partition pins in cycle c4, so the partition sees the boundary in its input register in cycle B = c5.

Object format and regions
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - bits
     - field
     - coding
   * - 63:54
     - phi
     - unsigned, wraps through 0
   * - 53:44
     - eta
     - two's complement
   * - 43:0
     - payload
     - carried unchanged

Each of the eight global regions r has an active bound set ``eta_lo[r]``, ``eta_hi[r]``, ``phi_lo[r]``, ``phi_hi[r]``.
A valid object or muon matches region r when ``eta_lo[r] <= eta <= eta_hi[r]`` as signed numbers and phi lies in the phi window.
The phi window is ``phi_lo[r] <= phi <= phi_hi[r]`` when ``phi_lo[r] <= phi_hi[r]``, and ``phi >= phi_lo[r]`` or ``phi <= phi_hi[r]`` when ``phi_lo[r] > phi_hi[r]``.
The eta range does not wrap, so ``eta_lo[r] > eta_hi[r]`` matches nothing.
An object goes to every region it matches, and each copy is stored, dropped and counted on its own.
All bounds reset to 0, which matches only eta = 0 with phi = 0.

Bounds are written to a shadow set through the register port.
A COMMIT write arms ``pending``.
At the next accepted boundary with ``pending`` set, the active set takes the whole shadow set, ``pending`` clears and ``loaded`` sets.
Objects and muons of the marker cycle of that boundary already use the new set.
While ``loaded`` is 0 (after a core reset, until that first load), every object and muon is discarded without being counted.
Boundaries are still accepted then, and their slots go out empty.

Events
------

A marker cycle is a cycle in which any ``sec<s>_event`` is 1, whatever the valid bits.
A marker cycle at least 150 cycles after the last accepted boundary (``t_new - t_last >= 150``) is an accepted boundary.
The first marker cycle after a core reset is accepted.
A marker cycle less than 150 cycles after the last accepted boundary is ignored and increments MARKER_EARLY.
A marker held high for several cycles is a marker cycle in each of them, so the later ones count as early.

A cycle in which the six sector markers are not all equal, or in which ``mu_event`` differs from them, increments MARKER_MISMATCH once.
``mu_event`` alone is never a boundary.
A cycle can count as both early and mismatched.
The marker counters count whether or not ``loaded`` is set.

The event closed by an accepted boundary holds the objects and muons from the marker cycle of the previous accepted boundary up to the cycle before this marker.

Lane timing
-----------

Each accepted boundary with its marker at the sector pins in cycle c0 starts a schedule of 128 slot cycles on the lanes of every partition p.
Slot cycle j (j = 0 to 127) is at the lane pins in cycle ``c0 + 11 + j``.
At the partition pins this is cycle ``t + 7 + j`` for ``brd_event`` at the pins in cycle t.
The slots carry the event that the boundary closed.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - slot cycles
     - local region l
     - outputs
   * - 0 to 63
     - 0
     - ``lane<p>_region = {p, 0}``, ``lane<p>_start`` = 1 in slot cycle 0
   * - 64 to 127
     - 1
     - ``lane<p>_region = {p, 1}``, ``lane<p>_start`` = 1 in slot cycle 64
   * - outside slots
     -
     - every lane output 0, ``lane<p>_region = {p, 0}``

Region l of partition p (global region ``2p + l``) has three banks, one for each sector pair k (sectors 2k and 2k+1).
Each bank holds up to 64 objects of the event, numbered from 0 in the order in which they were granted (see Bank arbitration).
In slot cycle j, with ``e = j mod 64``, entry e of bank k is valid when the bank holds more than e objects.
The valid words of banks 0, 1 and 2 are packed in bank order onto lanes 0, 1 and 2, so lane i carries an object only when every lower lane does.
Every object of the event that was not dropped appears in its region's slot exactly once.
Slots go out for every accepted boundary, also when they are empty.

The muon lane carries the muons of the region in arrival order, one per cycle from the first cycle of the region's slot.
In slot cycle j the muon lane carries muon ``n = j mod 64`` of the region and ``lane<p>_valid[3]`` is 1 when the region holds more than n muons.
A region holds at most 16 muons per event.
A muon that matches both regions of a partition appears in both slots.

Register map
------------

Addresses are word addresses on ``cfg_addr``, and data is 32 bits.
Unused write bits are ignored, and unused read bits are 0.
A write to a read-only address, and any access to an address not listed, is answered with ``cfg_err`` and has no effect.

.. list-table::
   :header-rows: 1
   :widths: 16 24 10 50

   * - address
     - name
     - access
     - content
   * - 0x000 + 2r
     - BOUND_ETA[r]
     - RW
     - Shadow ``eta_lo[r]`` in bits 9:0, shadow ``eta_hi[r]`` in bits 25:16, r = 0 to 7. Reads return the 10-bit fields without sign extension.
   * - 0x001 + 2r
     - BOUND_PHI[r]
     - RW
     - Shadow ``phi_lo[r]`` in bits 9:0, shadow ``phi_hi[r]`` in bits 25:16.
   * - 0x020
     - COMMIT
     - RW
     - Write with bit 0 = 1 arms the load, with bit 0 = 0 has no effect. Read bit 0 is ``pending``, bit 1 is ``loaded``.
   * - 0x021
     - SNAPSHOT
     - W
     - Any write takes a snapshot. A read returns 0 without error.
   * - 0x022
     - STATUS
     - RW
     - Bit 0 ``core_reset_seen``, sticky, cleared by writing 1. Bit 1 ``core_ready``, read only. Held on the ``clk_cfg`` side.
   * - 0x040 + s
     - SECTOR_UNMATCHED[s]
     - R
     - Objects of sector s (s = 0 to 5) that matched no region.
   * - 0x046
     - MUON_UNMATCHED
     - R
     - Muons that matched no region.
   * - 0x047 + r
     - MUON_DROP[r]
     - R
     - Muons dropped for region r (r = 0 to 7) because it held 16.
   * - 0x04F
     - MARKER_MISMATCH
     - R
     - Cycles with mismatched markers.
   * - 0x050
     - MARKER_EARLY
     - R
     - Marker cycles ignored as early.
   * - 0x100 + 32p + i
     - PART_COUNTER[p][i]
     - R
     - Counter i of partition p (p = 0 to 3), as listed under Partition register bus. i = 18 to 31 read 0.

BOUND writes are refused with ``cfg_err`` while ``pending`` is set.
A COMMIT write while ``pending`` is set is no error and leaves ``pending`` set.
``core_reset_seen`` is set in every ``clk_cfg`` cycle in which the synchronized ``core_ready`` is 0, and a set in the same cycle as a clear wins.
``core_ready`` is 1 when the core domain is out of reset, seen through a two-flop synchronizer.

Every counter is 16 bits and saturates at 0xFFFF.
A counter read returns its holding register in bits 15:0.
A snapshot copies every live counter of the block, top and partitions, into its holding register in one core cycle and clears the live counters in that cycle.
An increment in the snapshot cycle goes to the new count.
Holding registers are 0 until the first snapshot after a core reset.

The counters count as follows, each at most once per cycle.

* SECTOR_UNMATCHED[s], for a valid object of sector s that matches no region while ``loaded`` is 1, in cycle c3 of the object.
* MUON_UNMATCHED, for a valid muon that matches no region while ``loaded`` is 1, in c3.
* MUON_DROP[r], for a muon that matches region r while region r already holds 16 muons of the event, in c3.
* MARKER_MISMATCH and MARKER_EARLY, in c1 of the marker cycle.
* Partition counters, as listed under Partition register bus.

Register port handshake
-----------------------

The register port is a four-phase handshake on ``clk_cfg``.

#. The host raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` stable, and keeps them stable until it sees ``cfg_ack`` = 1.
#. ``cfg_ack`` rises, and ``cfg_err`` and ``cfg_rdata`` are valid while it is 1.
#. The host lowers ``cfg_req``.
#. ``cfg_ack`` falls, and ``cfg_err`` and ``cfg_rdata`` return to 0. The host raises the next request only after it has seen ``cfg_ack`` = 0.

The ``clk_cfg`` side answers some requests itself and forwards the rest to the register block in the core domain.
It checks a request in this order:

#. A held request (see Resets) is answered with ``cfg_err``.
#. An access to STATUS is carried out.
#. While the synchronized ``core_ready`` is 0, the request is answered with ``cfg_err``.
#. Every other request is forwarded, including those to unlisted addresses, and the register block decides its ``cfg_err``.

If the synchronized ``core_ready`` falls while a forwarded request waits for its answer, the request is answered with ``cfg_err``.
The register block acts only on a request that it sees rise after its own reset.

Let E0 be the ``clk_cfg`` edge that first samples ``cfg_req`` high, and F0 the edge that first samples it low after ``cfg_ack`` rose.
The bounds below hold with both clocks at their ``func`` periods.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - step
     - bound
   * - ``cfg_ack`` rises for a request answered by the ``clk_cfg`` side
     - at E1
   * - ``cfg_ack`` rises for a forwarded request
     - at E4 or E5
   * - ``cfg_ack`` rises with ``cfg_err`` when the core domain enters reset during a forwarded request
     - from E2 to E5
   * - core cycle in which a forwarded request takes effect
     - after E1 and before ``cfg_ack`` rises, in the same core cycle for every kind of request at one phase of the clocks. The counters take a SNAPSHOT 2 cycles later.
   * - ``cfg_ack`` falls
     - at F1

Partition register bus
----------------------

The top drives ``reg_addr``, ``reg_read`` and ``reg_snapshot`` of all four partitions in common.
Each partition holds 18 counters, in the format of the top counters.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - index i
     - counter
   * - 2s + l
     - FIFO (s, l) full. An object for local region l of sector s found the FIFO full and was dropped.
   * - 12 + 2k + l
     - Bank (k, l) overflow. A granted object found its half of bank (k, l) holding 64 and was dropped.
   * - 18 to 31
     - none, read 0

With ``reg_read`` at the pins in cycle t, ``reg_rdata`` carries the holding register of counter ``reg_addr`` from cycle t+2 and holds it until the next read.
The value is the one held at the start of cycle t+1.
With ``reg_snapshot`` at the pins in cycle t, every counter of the partition snapshots in cycle t+1.
Drops in cycle t and before go to the holding registers, and drops in cycle t+1 and later to the new count.
A FIFO drop counts in the cycle in which its object is in the partition input register, and a bank overflow in its grant cycle.
The top raises ``reg_snapshot`` for one cycle on a SNAPSHOT write, and its own counters snapshot in the same cycle as the partitions.

A testbench that needs an exact split between two snapshots sends nothing that can be counted from 32 core cycles before ``cfg_req`` rises until ``cfg_ack`` rises.
Each drop then falls clearly before or after the snapshot.

Bank arbitration
----------------

Within a partition, FIFO (s, l) holds up to 10 objects (``FIFO_DEPTH``) of sector s for local region l.
An object in the partition input register in cycle t is pushed at the end of cycle t, unless the FIFO holds 10 at the start of cycle t.
In that case the object is dropped and counted, even if an entry leaves in cycle t.
The head of a FIFO is its oldest entry at the start of a cycle, so a pushed object can be granted from cycle t+1.
A head is draining when its event has been closed, that is from cycle B of the closing boundary on, and every head present in cycle B is draining.
A head of the event still open is a new head.

Bank (k, l) takes FIFOs (2k, l) and (2k+1, l) and grants at most one head per cycle.
The granted head leaves its FIFO in the grant cycle.
It becomes the next entry of its event's half of the bank, unless that half already holds 64, in which case it is dropped and counted.
The flop ``rr_next`` names FIFO (2k, l) after reset, and after every grant it names the other FIFO of the pair than the one granted.

In the frozen revision a cycle's grant is decided as follows.

#. A single head is granted.
#. Of a draining and a new head, the draining head is granted (the drain rule).
#. Of two heads of the same kind, the head of the FIFO named by ``rr_next`` is granted.

Revision B, the second revision of the partition, inserts two rules between the drain rule and ``rr_next``, so the order is drain, owed grant, three-quarter full, round-robin.
Each bank adds one flop, ``owed``, which is 0 after reset.
The owed FIFO is the one that ``rr_next`` names, because ``rr_next`` points at the other FIFO after every grant.

#. A single head is granted.
#. Of a draining and a new head, the draining head is granted. While ``owed`` = 1 this grant leaves ``owed`` and ``rr_next`` unchanged.
#. Of two heads of the same kind with ``owed`` = 1, the head of the FIFO named by ``rr_next`` is granted.
#. Of two heads of the same kind, a head whose FIFO holds 8 or more (``ceil(3/4 FIFO_DEPTH)``) at the start of the cycle is granted over one whose FIFO holds fewer. This sets ``owed``.
#. Otherwise the head of the FIFO named by ``rr_next`` is granted.

``owed`` clears at every grant decided by rules 1, 3 and 5, also when the owed FIFO has no head.
A grant to a single head counts as such a grant, whichever kind the head is.

Contention and ordering
-----------------------

The table gives the outcome wherever two requests can meet on one address or resource.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - Two sectors of a pair at one bank
     - One head is granted per cycle by the rules of Bank arbitration, and the order of the pair's objects in the bank is the grant order.
   * - Objects of one FIFO
     - Granted and stored in arrival order.
   * - An object in several regions
     - Each matching region receives a copy in the same cycle. The copies share no FIFO or bank, so each is granted, dropped or counted on its own.
   * - A muon in both regions of a partition
     - It is written once into that partition's muon store, with a mask bit for each region that it is kept for. A region that already holds 16 drops it and counts MUON_DROP for that region, while the other region keeps it. A muon dropped by both regions is not written.
   * - A commit in the same cycle as a boundary
     - A commit that takes effect in core cycle t is loaded at the first accepted boundary whose marker is at the sector pins in cycle t or later. A commit in cycle c1 of a boundary, when that boundary is decided, therefore waits for the following accepted boundary.
   * - A bound written between a commit and its load
     - Refused with ``cfg_err``, and the shadow set is unchanged. A write that takes effect in the cycle of the load is refused. A write one cycle later is accepted into the shadow set.
   * - A snapshot in the same cycle as an increment
     - The increment goes to the new count, and the holding register excludes it.
   * - A partition read in the same cycle as a partition snapshot
     - The read returns the value held before that snapshot.
   * - A register request while the core domain is in reset
     - Answered with ``cfg_err`` and no effect, except an access to STATUS, which is carried out.
   * - A request held through ``rst_cfg_n``
     - Answered with ``cfg_err`` and not forwarded. A request forwarded before the reset may have taken effect, so the host reads the holding registers before it repeats a SNAPSHOT, and reads COMMIT and the bounds before it repeats a write.
   * - A read and a write of one SRAM entry
     - Never occur. A bank is read at least one cycle after its entry was written, and a muon store is read in its old half while it is written in its new half.
   * - Objects of different banks in one slot cycle
     - Their order on the lanes is bank order. No arrival order is kept across banks.

Resets
------

Both resets are asynchronous at the pins and synchronized inside, so their effect is synchronous.
Each must be held low for at least 40 ns (4 ``clk_cfg`` periods) with both clocks running, alone or together.

Let Cf be the first ``clk_core`` edge that samples ``rst_core_n`` low and Cr the first that samples it high again.
Top registers take their reset state at Cf+3 and leave it at Cr+3, and partition registers at Cf+4 and Cr+4.
For ``rst_cfg_n`` let Gf and Gr be the corresponding ``clk_cfg`` edges.
The ``clk_cfg`` side is in reset from Gf+3 and leaves it at Gr+3.
In silicon a synchronizer can add one edge to each of these.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset
     - effect
   * - ``rst_core_n`` alone
     - Every ``clk_core`` register returns to its reset state: bounds (shadow and active), ``pending``, ``loaded``, counters and holding registers, FIFOs, fill counts, parity, ``rr_next``, muon stores and event timing. Traffic in flight is lost, and sector and muon inputs sampled from Cf on are ignored. The first input taken is the one sampled at Cr+3. The lanes may carry part of a slot until Cf+4, and are 0 from then on. Every slot stays empty until the first accepted boundary after the first COMMIT. The ``clk_cfg`` side answers requests with ``cfg_err`` while the synchronized ``core_ready`` is 0 and sets ``core_reset_seen``. A forwarded request in flight is answered with ``cfg_err``.
   * - ``rst_cfg_n`` alone
     - Only the ``clk_cfg`` side resets: its state machine, its hold and output registers and STATUS. ``core_reset_seen`` resets to 1, since a core reset cannot be ruled out. ``cfg_ack``, ``cfg_err`` and ``cfg_rdata`` are 0 from Gf+3 until the next answer. Bounds, counters and traffic are unaffected. After the reset the ``clk_cfg`` side waits until the synchronized acknowledge from the core is 0 before it takes a request. The host may be reset with it, and may lower ``cfg_req`` and change its fields at any edge. A request sampled before Gf+3 may still be forwarded, as sampled at its E0, and take effect.
   * - both
     - Both of the above. ``core_reset_seen`` is 1 afterwards.

A request whose ``cfg_req`` is sampled high at Gr+2 is a held request.
It is answered with ``cfg_err`` at Gr+4 and not forwarded.
A request first sampled high at Gr+3 or later is carried out with the bounds of the register port handshake, since after a reset of the minimum length the acknowledge from the core is already 0.

No port accepts a transfer while the logic behind it is in reset.
The valid and event registers of the sector and muon inputs reset to 0, and ``cfg_ack`` stays 0 while the ``clk_cfg`` side is in reset.
