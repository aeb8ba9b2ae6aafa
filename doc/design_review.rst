Design Review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and who reported only faults that they could show with a worked case.
Rows R1 to R7 come from that review, and rows R8 to R11 from a second reading of the plan with Revision B.
Rows R12 to R15 come from a reading of the lane port buffers and the raised ``u_part3`` by a reviewer who had no part in that change, with the trial placement of the changed top.
Rows R16 to R18 come from a reading of the feed repeaters, the lanes of ``u_part0`` and the clock repeater under ``u_part3`` by a reviewer who had no part in them, with the global route of the changed top.
Rows R19 to R22 come from a reading of the partition's planned entry clocks, scan enable tree and widened inverters by a reviewer who had no part in them, with the global route and the routed layout of the changed partition.
Every fault was fixed in the plan, and no requirement was eased.
The fixes are part of the Lyttelton-EBR Specification and the Lyttelton-EBR Interface.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 34 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Muons in the overlap of a partition's two regions arrive every cycle. Each needed two writes through a four-entry queue that drained one a cycle, so from the fourth or fifth muon on muons were dropped while each region held only 3 or 4 of its 16.
     - high
     - No queue. A muon is written once per store with a 2-bit region mask per entry in flops, each region counts to 16, and the reader takes the next entry that has its region.
     - ``test=r1_muon_overlap``
   * - R2
     - A region's bounds need at least two register writes of about 50 ns each, against an event of 141 ns. A boundary between the writes routes one event through a window that was never programmed.
     - high
     - Bound writes go to a shadow set, and a COMMIT loads the whole set at the next accepted boundary, shown by ``pending``. A commit in the cycle of a boundary waits for the following one.
     - ``test=r2_commit``
   * - R3
     - A core reset alone, with no transfer in flight, returned the bounds to their reset values. The host saw no error, and the lanes carried wrong or empty events from then on.
     - high
     - The sticky STATUS bit ``core_reset_seen`` on the ``clk_cfg`` side records the reset until it is cleared. After a core reset objects and muons are discarded, and slots go out empty, until the first boundary after the first commit.
     - ``test=r3_core_reset``
   * - R4
     - An entry is written one cycle after its grant, so with readout 2 cycles after the swap the reader had one cycle of margin. The next-grant flop as first worded could grant a new head while draining heads waited, so the reader could read an entry in its write cycle or skip one not yet counted.
     - high
     - Readout starts 3 cycles after the swap (first slot word 11 cycles after the marker, limit 20). Draining heads always win, and the Revision B rules apply only between heads of the same kind.
     - ``test=r4_drain``, with the RTL assertions, in both revisions
   * - R5
     - Counters cleared by a write lose every drop between the read and the clear, about 25 per counter under a sustained conflict, and counters read one by one never agree.
     - medium
     - A SNAPSHOT write copies every counter of the block into holding registers in one core cycle and clears the live counters. An increment in that cycle goes to the new count, and reads return the holding registers.
     - ``test=r5_snapshot``
   * - R6
     - A partition of 112 x 108 um with 5,990 um2 of cells and macros is at 49.5%, not 52%. With partitions at 52% the planned L gave 51.6% at the top, and an L at 54% no longer held the planned partitions, strips and bands.
     - high
     - Partition about 110 x 104.6 um and L in 497 x 248.5 um with a new placement, derived by the stated rules and derived again from measured area at the first synthesis.
     - ``scripts/check_floorplan.py`` in CI and ``make check-targets`` on the final databases. Placed, the partition is at 52.8% (run 002) and the L at 53.9% (run 004).
   * - R7
     - An 11 um band under the notch was the only path to ``u_part3`` for 439 nets, against about 400 M4 and M6 tracks before straps and sector wires. Nets pushed to M2 reached 350 to 400 ps of transition at SS, over the 320 ps limit, with no repeater site in reach.
     - high
     - Three partitions stand against the hub, ``u_part3`` beside it. ``u_part0`` and ``u_part1`` are fed through a 12 um channel and a 14.5 um strip, and long top nets stay on M4 to M7 with repeater sites in the hub and bands.
     - The top's global route in run 008 has no overflow, with its congestion map in runs/images. ``make check-targets`` measures the channels (11.868 and 11.982 um) and the strips and band (17.964, 20.016 and 19.950 um).
   * - R8
     - In Revision B as first ordered, a FIFO at three-quarter full that is refilled every cycle wins every grant, and the next-grant flop below that rule never acts. The other sector of the pair starves and overflows its FIFO.
     - medium
     - Order drain, owed grant, three-quarter full, round-robin. The owed flop clears at the next grant not decided by the drain rule, also when the owed sector has no entry.
     - ``test=r8_owed_grant`` in Revision B, which fails on the frozen RTL, and the unit tests of the reference model
   * - R9
     - A bound written after a COMMIT but before its boundary is loaded with the committed set, so an event uses a set that mixes two programmings.
     - high
     - Bound writes are refused with ``cfg_err`` while ``pending`` is set.
     - ``test=r2_commit``
   * - R10
     - A SNAPSHOT request held through ``rst_cfg_n`` is forwarded before the reset and again after it. The second snapshot overwrites the holding registers, and the counts of the first are lost.
     - medium
     - A request already high when the ``clk_cfg`` side leaves reset is answered with ``cfg_err`` and not forwarded. Because the earlier attempt may have taken effect, the host reads the holding registers before it repeats a snapshot.
     - ``test=r5_snapshot`` holds SNAPSHOT writes through ``rst_cfg_n`` at seven points of the transfer and reads the holding registers after each. ``test=resets`` covers bound writes raised in the last ``clk_cfg`` cycles of the reset.
   * - R11
     - The 12 um channel to ``u_part0`` has about 437 vertical tracks on M5 and M7 for its 439 feed nets, before any strap.
     - high
     - M3 is allowed for that feed (770 tracks in all), and supply straps stay out of the channel. A top-level global route confirms it.
     - ``scripts/check_floorplan.py``, top global route record in runs/

   * - R12
     - The gap of 4.08 um under the raised ``u_part3`` counted as a feed channel, whose rows are cut, so its 197 lane port buffers found no row and were legalized 26 to 65 um away. 242 wires then crossed a strip of about 157 usable tracks, and global routing overflowed (12,942), 94 nets straight over ``u_part3``.
     - high
     - The strip between a partition and the die's bottom edge is no feed channel, and its rows stay.
     - The top's global route in run 009
   * - R13
     - With a buffer at the pin, ``u_part0``'s lanes missed their 445 ps budget by up to 40.1 ps after the tree (35 of 197 ports): the placed repeaters on their 200 to 300 um route were weak (a BUFx2 driving 25 fF with a 204 ps edge).
     - high
     - The partitions' clock pins take branches of their own, which clocked ``u_part0`` 24 ps earlier and met the lanes at global route (+51 ps), but the routed lanes read up to 59.1 ps late in run 010, since repair's buffers stood up to 70 um off their way. Each lane of ``u_part0`` now has two repeaters placed with the pins, on its way round ``u_part2`` (see R17).
     - Sign-off of the top in run 013 (-40.7 ps on 15 lane ports, in ``signoff/pending``)
   * - R14
     - The floorplan targets still placed ``u_part3`` at (269.328, 1.92), so the floorplan check in CI fails on the raised partition.
     - medium
     - The targets place it at (269.328, 4.08).
     - ``scripts/check_floorplan.py`` in CI
   * - R15
     - The figures for the raised ``u_part3`` did not match the database (origin 4.05 against 4.08), and the band limit left 0.02 um of margin.
     - low
     - The specification gives 4.08 um and a band of 17.79 um, and the band is held to 17.74 to 17.84 um.
     - ``make check-targets``
   * - R16
     - With a repeater at the foot of each feed and its wire kept from repair, a routed miss on a feed wire could no longer be repaired. At global route the broadcast into ``u_part0`` had +78.3 ps of setup and its pins 144.7 ps edges, against 733.7 ps in run 010.
     - low
     - None needed. The feed repeaters stand where the plan puts them (397 at each foot, moved at most 4.5 um by legalization), and the routed margin is read at sign-off.
     - Sign-off of the top in run 013 (register setup passes)
   * - R17
     - The lanes of ``u_part0`` could not run straight over ``u_part2`` on M7 with no repeater, since the grid leaves no M7 track over a partition (0.544 um straps every 0.675 um) and the global router takes no layer there. With their nets kept from repair, all 197 went round ``u_part2`` unbuffered, 170 partition lane pins saw edges over 320 ps and 192 port buffers up to 731.3 ps. Thinning the straps over ``u_part2`` still left every lane off it.
     - high
     - The lanes go round ``u_part2`` as the plan routes them, each with a repeater beside ``u_part2``'s upper right corner and one in the strip under it, every leg kept from repair.
     - Global route of run 012 (no slew miss, lanes +3.3 ps before the tighter budget), sign-off in run 013
   * - R18
     - Hanging the repeater under ``u_part3`` directly on a trunk net of the tree lengthened that net from 61 to 216 um, made its other 2,165 sinks 8 to 19 ps later and gave the next buffer a 70 ps edge.
     - medium
     - The repeater is fed through a tap beside the trunk net's driver, so that the trunk keeps its load and the tap alone drives the long wire.
     - The tree stage of run 012 (top registers within 67.6 ps, group 3's muon lane registers at the port registers' mean), sign-off in run 013 (port skew 17.0 ps)
   * - R19
     - One BUFx16f clocked all 65 registers of a FIFO entry. The placer keeps an entry's registers within up to 29 x 54 um, and the global router put the 120 leaves on M2 and M3, so at global route the worst register clock edge at TT was 170.5 ps, 4,241 entry registers stood over the 60 ps limit, and nothing in the flow measured it. Routed, run 018 read 159 ps.
     - high
     - Each entry's registers are split into four leaves of at most 17, each with a BUFx4f at its centre, driven by the gate, made an ICGx4 so that the tree is not held later to match it.
     - Sign-off's clock edge check (worst 41.3 ps at TT at global route on run 018's placement, and the routed figure in run 019)
   * - R20
     - The commit that planned the entry clocks quoted the tree stage's skew, estimated on M5 wire. At global route the skew was 62.3 ps at SS and 51.6 ps at FF, the entries stood after the ungated registers, and 312 hold buffers were added there, against 77 in run 017.
     - medium
     - As R19. The skew and the hold buffers are read at global route and once routed, not at the tree.
     - Global route of the four-leaf entries (45.6 ps at SS, 23.2 ps at FF, 35 hold buffers added), run 019
   * - R21
     - Without the fanout limit of 24, which the commit held to be for the scan enable alone, 234 signal nets have more than 24 loads at global route, the worst a BUFx6f with 80 loads and a 222 ps edge at SS. Run 007 had put 713 buffers on 447 nets under that limit.
     - low
     - None needed. Neither Liberty nor the constraints limit fanout, repair keeps the slew a fifth inside the 320 ps limit, and even run 005's 21% from estimate to routed leaves 269 ps.
     - Sign-off's electrical check on the routed partition, run 019
   * - R22
     - The planned scan enable tree gave each of its 546 buffers the name of the net it drives. Verilog allows no net and cell of one name in a module, so sign-off could not read the routed netlist ("Cannot add cell '\\scan_enable_tree_0_0' because a signal with the same name was already created"), and every read of the SPEF left these nets' pins unannotated, which read the scan enable pins at 105.3 ps at SS where they are at 154.4 ps.
     - high
     - Each buffer is named after its net with ``_buffer`` added.
     - Sign-off's netlist and gate simulation checks, and the scan check, in run 019

These cases were worked through and held: an object in the overlap of two regions of one partition, the last object one cycle before a marker, markers exactly 150 cycles apart, the slot alignment of the four lane groups, a bank whose sector pair sends every cycle, the port, SRAM, arbiter and broadcast timing budgets, the pin counts per edge, and the first-slot latency.
For rows R16 to R18 these held at global route: hold at FF on the lanes (+134.0 ps), the feed of 439 nets against 770 tracks with no overflow, room for 397 repeaters at each foot, setup into group 3's muon lane registers (+308.5 ps) and hold beside them at FF (+10.1 ps), and the lane port buffers under ``u_part3``, none of which the clock repeater moved.
For rows R19 to R22 these held: the three changes leave the function unchanged in every mode, the equivalence proof, the scan check and Revision B's ECO read the new nets and cells as before, and the planned scan enable tree met shift-mode setup by several ns and hold at FF by +60.9 ps at global route, with edges up to 188.0 ps at SS.
The split of the IR-drop limit could not be judged from the plan, which did not give the top's feed spacing.
The Lyttelton-EBR Specification now states it, and the sign-off run measures the drop.
