Verification
============

The top-level testbench is self-checking and is written from the Lyttelton-EBR Interface, independently of the RTL.
It drives the sector, muon and register ports from a stimulus file, and compares the lanes of every partition in every core cycle, valid or not, and every register answer with the results that the reference model wrote beside the stimulus.
Each run is selected by ``test=NAME`` and reads ``NAME.stim.hex`` and ``NAME.expect.hex`` from tests/cases/, or from the directory given by ``cases=DIR``.
The case generator writes both files from the reference model, and the files are committed with it.
The sign-off command runs the testbench on the RTL and on the netlists, with coverage and mutants, and the results of every run are recorded in runs/.

Every run starts with both resets held for 40 ns from power-up, so the design starts from the simulator's initial state, which is random in gate simulation.
The core clock runs at the period given by ``period_ns`` and ``clk_cfg`` at 10 ns.
Sector and muon inputs change 0.1 ns after a core edge, and register requests 0.1 ns after a ``clk_cfg`` edge.
Payloads carry a serial number and random bits up to bit 43, and the data of an invalid input is random.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - what it checks
   * - ``workload``
     - Six objects every cycle over 12 events with markers 150 cycles apart, overlap objects and muons, and no bank past 58 objects. Every slot matches the model, nothing is dropped, and the five counters read at the end are 0. Prints both figures, and its activity is used for power analysis.
   * - ``r1_muon_overlap``
     - Runs of 16 to 20 muons on consecutive cycles, the last one the cycle before a marker, in the overlap of one partition's two regions, on a phi seam and on a corner, and a run of 4 in the overlap while one of the regions already holds 14. The stored muons appear on the muon lane in both slots in arrival order, and each excess muon counts once in MUON_DROP of every full region.
   * - ``r2_commit``
     - Bounds written across several boundaries without a COMMIT leave routing unchanged. After a COMMIT the new set applies from one boundary on, for objects and muons together. Bound writes while ``pending`` is set return ``cfg_err`` and leave the shadow set unchanged, and a second COMMIT leaves ``pending`` set. Then 32 COMMIT accesses start 8, 10 and so on up to 70 core cycles before a marker at the sector pins, and one starts 60 cycles before a marker with a new set for every region, whose upper phi bounds do not end in a run of ones. The slots of the event that starts at each of these markers must match exactly one of the two bound sets in every cycle, and the unmatched counters read at the end must agree with the outcome of the last commit. In the last event every sector and the muon stream carry objects on both sides of each bound of that set, from one step outside to 16 steps inside.
   * - ``r3_core_reset``
     - A core reset alone with a load pending, between register accesses and with traffic throughout. ``pending``, the bounds and the counters read back as after reset, and ``core_reset_seen`` is set. Five requests, each during its own 150 ns core reset, return ``cfg_err``, except the two reads of STATUS. Slots stay empty after bounds are written without a commit, until the first boundary after the commit.
   * - ``r4_drain``
     - A swap for each of the 24 banks, in which both FIFOs of the pair hold entries of the old event and one of them refills with the new event while the other still drains. In 14 of the swaps that FIFO first runs down to two entries while the other stays full. Then six events that take three FIFO pairs through parity changes (see below). Slots and the FIFO full counters of four pairs match the model, and the RTL assertions hold.
   * - ``r5_snapshot``
     - Drops, unmatched objects and muons, early and mismatched markers in every cycle across three snapshots, then a quiet snapshot. Each of 12 counters reads within the range that the snapshot window allows, and the sum of its four reads equals the count that the model predicts. Accesses to unlisted addresses, writes to read-only addresses and reads of reserved counters follow the register map. Then seven SNAPSHOT writes held through ``rst_cfg_n`` (see below).
   * - ``resets``
     - Each reset alone and both together, at the minimum length of 40 ns, in the middle of slots and with traffic throughout, so that each reset starts from a state reached through traffic. Lanes follow the Interface, section Resets, and no sector or muon input is taken while the core is in reset. After ``rst_cfg_n``, alone or with ``rst_core_n``, a request first sampled high at Gr+1 or at Gr+2, the last ``clk_cfg`` edge in reset, is refused as held, and one first sampled at the next edge (Gr+3) is carried out. The first access after a core reset alone either is refused or returns the reset value.
   * - ``resets_dropped``
     - The stimulus and expected results of ``resets``, unchanged, then two events that each give one region 16 muons and 60 objects, region 5 and then region 0, each cut by a core reset while the region's muons are on the muon lane (see below). Every lane is 0 from Cf+4 on, and a lane that is not valid carries 0 also in the cycles before. Then five bound writes that the host drops in a ``rst_cfg_n`` reset, each followed by reads of BOUND_ETA[0], of the written register and of STATUS.
   * - ``reset_cfg_transfer``
     - ``rst_core_n``, ``rst_cfg_n`` and both, at the minimum length, falling 1.3 ns after each of 20 successive ``clk_cfg`` edges around a bound write (see below). Every transfer finishes with the answer in the table below, and the handshake recovers. After each reset the bound and STATUS are read, STATUS is cleared and the bound is written again.
   * - ``markers``
     - Mismatched sector markers, ``mu_event`` alone, markers 149 and 150 cycles apart, markers held for several cycles and the first marker after a core reset, 113 cycles after the last one. Boundaries, MARKER_MISMATCH and MARKER_EARLY match the model.
   * - ``full_fifo``
     - Bursts into three banks of one partition per event over 10 events, so that FIFOs run full and drop, also in cycles in which an entry leaves. Both sectors of every pair send in every cycle from 5 to 33 cycles after each marker, so both FIFOs of every pair fill. Each partition takes part in events of both parities and in both regions of every bank. Slots and 38 drop counters match the model.
   * - ``full_half``
     - More than 64 objects for one bank and more than 16 muons for one region in one event, for each partition. Then two events for each partition with overlap objects from all six sectors, in which the even or the odd sector of every pair stops 28 cycles before the marker. Both halves overflow, and after the swap every draining head is dropped while the other FIFO of its pair is empty. The excess is dropped and counted, and the stored objects and muons all go out unchanged.
   * - ``full_refusal``
     - Ten swaps in partition 0, in each of which one FIFO of a pair in every bank stops 8 cycles before the marker while its partner sends on and is full. After the swap the late FIFO's new heads wait while its partner drains, until it is full and refuses objects. Lone objects between swaps move its write pointer on by one entry, so the ten swaps find it full and waiting at each of its entries. The refused objects are dropped and counted, and the entries that waited go out unchanged. The FIFO full and bank overflow counters of the three pairs are read after two snapshots five swaps apart, so the second reads count from zero.
   * - ``saturation``
     - Counters driven past 0xFFFF stay at 0xFFFF, and a snapshot of a saturated counter restarts the count.

The sign-off command takes at most twelve runs at each level.
The partition's design file leaves out ``reset_cfg_transfer``, which tests the top's register port, and the top's leaves out ``saturation``, which the partition's list keeps.
Both lists run ``resets_dropped`` in place of ``resets``.
Its first 10,321 cycles and 64 accesses are those of ``resets``, with the same expected answers, lanes, slots and unsettled windows, so ``resets`` is run as its first part and neither level loses a check.
A unit test of the model compares the two cases, and the files of ``resets`` stay in tests/cases/.
Both benches simulate the whole top, so each run is made by the sign-off of one level or the other.

In ``resets_dropped`` each core reset falls so that Cf, the first ``clk_core`` edge that samples it low, ends cycle c0 + 12 + 64l, where c0 is the marker that closes the region's event and l is the region's local index, 1 for region 5 and 0 for region 0.
The region's 16 muons are then being read out, and at Cf+4, slot cycle 64l + 5, ``lane<p>_valid[3]`` is 0 and the muon lane must carry 0 as well.
A lane data register that kept loading in reset would show the region's sixth muon there.
Each dropped write starts with delay 0, so that E0 is Gf.
After that edge the host lowers ``cfg_req`` and returns ``cfg_addr`` to 0, while ``cfg_write`` and ``cfg_wdata`` keep their values, and it takes no answer.
The writes go to BOUND_PHI[0], BOUND_ETA[1], BOUND_PHI[3], BOUND_ETA[5] and BOUND_PHI[7], each with data of its own.
Once the ``clk_cfg`` side has left reset, BOUND_ETA[0] must read the value written before the drops, the written register either the dropped data or its earlier value, and STATUS 3, after which STATUS is cleared.
A register port that took the fields present at E1 in place of those sampled at E0 would forward a write of the dropped data to BOUND_ETA[0].

In ``full_refusal`` the late FIFOs are (1, 1), (3, 0) and (4, 1), and their partners (0, 1), (2, 0) and (5, 1).
Each late FIFO takes 31 objects an event, 16 before the swap, 10 after it and 5 lone ones, one more than a multiple of ``FIFO_DEPTH``.
The case generator checks on the model that every late FIFO takes exactly that many in each event and refuses at least one after each swap.

In ``reset_cfg_transfer`` the reset falls 1.3 ns after edge E(d-1) for d = 0 to 19, where E0 is the edge that first samples ``cfg_req`` high.
The expected answer depends on d as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - reset
     - refused
     - either
     - normal answer
   * - ``rst_core_n``
     - d = 0 to 2
     - d = 3 to 5
     - d = 6 and later
   * - ``rst_cfg_n``
     - d = 0 and 1
     - d = 2 and 3
     - d = 4 and later
   * - both
     - d = 0 to 2
     - d = 3 to 5
     - d = 6 and later

A core reset that falls before E2 clears the core's answer before any ``clk_cfg`` edge can sample it, and a ``clk_cfg`` reset that falls before E2 takes that side into reset by E4, before the earliest ``cfg_ack``.
Once the reset falls after ``cfg_ack`` has risen and been sampled, the answer is the normal one.
In between either answer is accepted, with ``cfg_rdata`` = 0.
After a core reset the bound reads 0.
After ``rst_cfg_n`` alone it reads the new value once the write was answered normally, and for d = 0 to 3 either the new or the previous value, since a refused request may have been forwarded before the reset.
The run cannot show whether a request took effect twice, because a repeated bound write leaves the same value.

In ``r4_drain`` the pairs are those of FIFO (4, 0) in partition 1, FIFO (1, 1) in partition 0 and FIFO (3, 1) in partition 3.
In the middle of an event the named FIFO alone receives 11 to 13 objects, one to three more than ``FIFO_DEPTH``, so that every entry holds that event's parity.
The next event opens with a burst of five cycles from both sectors of the pair, so heads leave while an entry of the new event waits behind them and entries further on still hold the parity of the previous event.
The lone fills differ in length, so the bursts start at different entries.

In ``r5_snapshot`` the host holds a SNAPSHOT write high through ``rst_cfg_n`` at its minimum length, which falls 1.3 ns after edge E(d-1) for d = 0 to 5 and 7, and lowers the request only at the first ``cfg_ack`` after the reset.
For d = 0 to 3 the reset can reach the ``clk_cfg`` side before the core has taken the snapshot, and for d = 4 and later the snapshot has been taken and answered before the reset.
Before each held request a quiet snapshot leaves one count in the holding registers, and further drops leave a larger count in the live counters.
The counters are SECTOR_UNMATCHED[4], MUON_UNMATCHED, MARKER_MISMATCH and bank (0, 0) overflow of partition 0, and each counts once in every cycle of the drops.
Every held request must be answered with ``cfg_err`` after the reset, and an answer before the reset must be a normal one.
The holding registers read afterwards must return the live count, or for d = 0 to 3 the earlier count.
A second snapshot after the reset would leave 0, which fails the check.

Reference model
---------------

The reference model takes the port stimulus and predicts the lanes and the register answers.
It models the event logic, the shadow and active bounds with ``pending`` and ``loaded``, and the region match.
For every partition it models the FIFOs, the bank arbiters of the revision under test, the fill counts of both halves and the muon stores cycle by cycle, so the order and the drops of objects are exact.

A register access takes effect in a core cycle that the ports bound only to a window, from 1 to 100 core cycles after the access starts.
The case generator runs the model twice, with every access at the start and at the end of its window, and requires both runs to give the same lanes and answers.
Where they differ by plan, the expected results carry both outcomes.

* A commit near a marker gives two lane predictions for the slots of the event that starts at that marker, and the testbench accepts them only if one of the two matches in every cycle. Reads that depend on the outcome are checked against it.
* A counter read after a snapshot that is not quiet is checked against the range of counts between the earliest and latest cycle in which the snapshot can fall.
* A request held through ``rst_cfg_n`` that falls before its answer may have taken effect once or not at all. The early run takes it and the late run does not, and the reads that follow accept either count. A request that the host drops in the reset is taken in the same way.

For 6 cycles after ``rst_core_n`` falls the lanes may still carry part of a slot, and they are not compared with the model, but a lane that is not valid must carry 0 there as in every other cycle.

Revision B
----------

Revision B changes the bank arbiter alone (Lyttelton-EBR Interface, section Bank arbitration).
Its testbench and model changes are a patch on the frozen ones, so tb/, model/ and tests/cases/ stay those of the frozen revision.
``make revision-b-sources`` applies the RTL and testbench patches to a copy under build/revision_b/, writes every run into the copy's tests/cases/ with the model in Revision B, and writes design files that name the copy.
The runs on Revision B are then made with ``signoff run signoff/ebr_partition_b.toml --only design,bench --out DIR``.

The model takes the revision as a switch, and the case generator takes it as ``--revision B``.
The generator needs ``--out`` with ``--revision B``, so that tests/cases/ never receives Revision B files, and each file that it writes in Revision B names the option in its first line.
Written again with the switch off, the frozen cases equal tests/cases/ byte for byte.

Runs on Revision B
~~~~~~~~~~~~~~~~~~

Every run of the frozen revision is written again in Revision B, and ``r8_owed_grant`` exists in Revision B only.
Only ``full_fifo`` and ``r4_drain`` expect other lanes in Revision B, and the other runs expect the same words as in the frozen revision.
The Revision B design files take each level's list of the frozen revision and put ``r8_owed_grant`` in place of its last run.
The partition then leaves out ``saturation``, which moves only counters, and the top leaves out ``full_refusal``, which the partition keeps.
``saturation``, which neither level lists in Revision B, is run by hand from the same build with ``+test=saturation +cases=build/revision_b/tests/cases``.
``workload`` never takes a FIFO to three quarters, so on Revision B it shows that the figures hold, not that the new rules do.

``r8_owed_grant`` has one part in each partition, each in events of its own, so that the partition of a failure names the part.

.. list-table::
   :header-rows: 1
   :widths: 10 14 38 38

   * - partition
     - banks (k, l)
     - traffic
     - what it checks
   * - 0
     - (0, 0), (1, 1)
     - One sector of the pair sends in every cycle for 50 cycles, and its partner in every other cycle. This is the failing case of review row R8.
     - The FIFO that reaches 8 entries wins, its partner takes the next grant as owed, and the two alternate from then on. The partner never drops (its FIFO full counter reads 0), and the busy FIFO drops 15 objects.
   * - 1
     - (2, 0), (0, 1)
     - Both sectors fill the pair before a marker, and one of them stops 2 cycles early. After the marker that sector sends in every cycle and its partner in every other cycle.
     - The busy FIFO wins at three quarters and then runs out of entries of the closed event first. The partner's draining heads are granted by the drain rule while ``owed`` stays set, and the partner then takes the owed grant against a FIFO that holds 8 or more.
   * - 2
     - (1, 0), (2, 1)
     - As in partition 1, but the partner sends again only 20 cycles after the marker.
     - The partner empties through drain grants, and the next grant, to the single head of the busy FIFO, clears ``owed``. When the partner sends again, the busy FIFO wins again at three quarters.
   * - 3
     - all six
     - From 20 cycles before to 20 cycles after each of four markers, one sector of each pair sends an object of both regions in every cycle and its partner in 40% of cycles.
     - Sustained three-quarter load through boundaries, without a bank overflow.

The run reads the FIFO full counters of partition 0 and of the partners in partition 3, and all 24 bank overflow counters.
The case generator checks on the model that every bank of partitions 0 to 2 shows its grant sequence, and that the lanes of every partition differ from those of the frozen revision, so the run cannot pass on the frozen RTL.
When a run fails, the testbench prints the number of mismatched lane cycles of each partition.

A drain-rule grant to the FIFO that is not owed cannot be reached from the ports, because the owed FIFO keeps a head at least as old as its partner's until it is granted.
Only the unit tests check that case.
The unit tests of the model (``python3 -m pytest model``, in the copy for Revision B) check the rules on the model alone:

* A FIFO held at three quarters and refilled in every cycle takes every second grant against a waiting head of the same kind, and the frozen revision grants the same traffic in the other order.
* The threshold is 8 entries, a three-quarter grant sets ``owed`` also when ``rr_next`` names the same FIFO, and the frozen revision ignores occupancy.
* ``owed`` clears at a grant to a single head of either FIFO, and a drain-rule grant to either FIFO leaves ``owed`` and ``rr_next`` unchanged while ``owed`` is set. Without a debt the drain rule moves ``rr_next`` as in the frozen revision.
* After a boundary, the owed FIFO keeps its debt through drain grants to its own old heads, and loses it when it drains empty and its partner takes a single-head grant.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - run
     - frozen RTL
     - Revision B RTL
   * - the eleven runs whose expected results do not depend on the revision
     - pass
     - pass (``saturation`` by hand)
   * - ``full_fifo`` in Revision B
     - fail, 9 lane cycles in partition 1 and one FIFO full counter
     - pass
   * - ``r4_drain`` in Revision B
     - fail, 2 lane cycles in partition 3
     - pass
   * - ``r8_owed_grant``
     - fail in every part, 90, 30, 48 and 380 lane cycles in partitions 0 to 3
     - pass
   * - figures of ``workload``
     - 6.0 objects per cycle, 11 cycles to the first slot
     - 6.0 objects per cycle, 11 cycles to the first slot

The three RTL assertions hold in every run on Revision B.

Revision B's lists take ``resets_dropped`` from the frozen lists in place of ``resets``, and its generator writes the same words for it as the frozen one.
With ``signoff run --only design,bench`` on a copy with both patches applied, all twelve runs of each level pass on Revision B's RTL.

Figures
-------

The ``workload`` run prints two figures for sign-off.

.. list-table::
   :header-rows: 1
   :widths: 32 48 20

   * - figure
     - definition
     - target
   * - ``FIGURE objects_per_cycle X``
     - objects taken at the sector pins and delivered to every region that they match, per cycle of the measured window
     - at least 6
   * - ``FIGURE first_slot_cycles N``
     - largest number of cycles from an accepted marker at the sector pins to the first word of that boundary's first slot at the lane pins
     - at most 20 (11 by design)

Assertions
----------

The partition RTL carries three SystemVerilog assertions, which Verilator checks in every run on the RTL.

* The reader never reads a bank entry at or beyond the fill count of its half.
* The reader never reads the entry that is written in the same cycle.
* No draining head waits while its bank writes an entry of the new event.

Surviving mutants
-----------------

The mutation check of run 017 left three mutants alive at each level.
The numbers are those of the check's own draw at each level.

.. list-table::
   :header-rows: 1
   :widths: 10 8 42 40

   * - level
     - mutant
     - what it changes
     - caught by
   * - partition
     - 16
     - Entry 4 of FIFO (1, 1) loads whenever the write pointer names it, also when the push is refused (``push_accepted`` stuck at 1 in ``entry_load``). A full FIFO that is not granted overwrites its head.
     - ``full_refusal``, with a wrong lane word of partition 0 after the swap that finds the late FIFO full at entry 4.
   * - partition
     - 94
     - A snapshot restarts drop counter 4, the full counter of FIFO (2, 0), at 0x8000 rather than 0.
     - ``full_refusal``, whose read after the second snapshot returns 0x800F where 0x000F is expected.
   * - partition
     - 8
     - The write clock of bank (0, 1) is inverted, so each write lands half a cycle early.
     - None. Only a read of the entry written at the same edge could see it, which never occurs (Lyttelton-EBR Interface, section Contention and ordering), and the bank's assertion holds in every run.
   * - top
     - 16
     - The write clock of muon list 0's memory is inverted.
     - None. A muon store is read in its old half while it is written in its new half (Lyttelton-EBR Interface, section Contention and ordering).
   * - top
     - 29
     - A core reset no longer clears ``remaining`` of muon list 1.
     - None. The list holds at most 16 entries and drops one a cycle, while the reset holds its read registers at 0, so it is empty before any core reset of the minimum length ends.
   * - top
     - 108
     - A core reset no longer clears ``read_wait``, the core side's wait for a partition read.
     - None. ``read_wait`` is two stages behind ``reg_read``, which the reset clears, so it is empty two cycles into the reset.

Only a core reset shorter than 16 core cycles could show mutant 29, and one of one or two cycles mutant 108, while the Lyttelton-EBR Interface, section Resets, requires 40 ns.
A case written to check this, with eleven core resets of the minimum length in list 1's readout and forty partition counter reads each cut by a core reset and followed by a read in the next ``clk_cfg`` cycle, passes with either mutant, and it is not kept as a run.
With ``full_refusal`` in both lists, the partition's check catches 29 of 30 mutants and 20 of 20 in control logic, and the top's 28 of 30 and 19 of 20 as before.
Coverage is unchanged, 100% of lines and branches at the partition and 100% of lines and 189 of 190 branches at the top.

With ``resets_dropped`` in place of ``resets``, on the RTL with the mended register port and muon lane register, the top's check again catches 28 of 30 mutants and 19 of 20 in control logic.
It leaves mutants 16 and 29 of the table alive, and mutant 109, which is the table's mutant 108, the lost reset of ``read_wait``, numbered anew in the draw over the changed RTL.
Coverage at the top stays at 100% of lines and 189 of 190 branches, and the branch missed is the ``clk_cfg`` side's wait in SETTLE for the acknowledge to fall.
The partition's check catches 29 of 30 mutants and 20 of 20 in control logic with the new list, and its coverage stays at 100% of lines and branches.

Revision B's survivors
~~~~~~~~~~~~~~~~~~~~~~

Revision B's sign-off runs the mutation check over Revision B's RTL with its own draw, and in run 021 it leaves these alive.
They are open: no better test for them has been written yet.

.. list-table::
   :header-rows: 1
   :widths: 10 8 82

   * - level
     - mutant
     - what it changes
   * - partition (run 020)
     - 8
     - the write clock of bank (0, 1) inverted, as the frozen revision's mutant 8 (table above)
   * - partition (run 020)
     - 104
     - ``both_heads`` stuck at 0 in ``both_heads && (head_draining[0] != head_draining[1])``, the term of ``drain_decides`` in bank (2, 1)'s arbiter
   * - top (run 021)
     - 11
     - ``owed`` stuck at 0 in ``owed && drain_decides``, the term of ``debt_kept`` in ``u_part2``'s bank (0, 1)
   * - top (run 021)
     - 16, 29
     - as the frozen revision's mutants 16 and 29 (table above)
   * - top (run 021)
     - 100
     - ``fill_decides`` stuck at 0 as the condition of ``fill_decides ? three_quarter[1] : rr_next``, in ``favoured`` of ``u_part0``'s bank (0, 1)
   * - top (run 021)
     - 108
     - ``both_heads`` stuck at 1 in ``u_part1``'s bank (0, 0)

Mutants 11, 100, 104 and 108 are in the bank arbiter that Revision B changes, each in one bank of the draw's choosing; why Revision B's runs miss them has not been analysed.
The check passes at both levels (at least 85% of all mutants and 70% of those in control logic): the partition 29 of 30 and 19 of 20, the top 27 of 30 and 18 of 20.

Project checks
--------------

The sign-off command does not trace scan chains, run a four-state simulation, time the levels together or measure every target of the specification, so the project has checks of its own for these.
``make own-checks`` runs each of them and, for each, a damaged input on which it must fail.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - target
     - what it checks
     - damaged input
   * - ``check-scan-partition``, ``check-scan-top``
     - Traces every chain from its scan output back to its scan input through the netlist, and shifts a pattern through all chains in a zero-delay gate-level simulation (Icarus, cell models from the Liberty functions). Each chain must show the pattern after exactly its traced length. On the partition it also proves that each scan input reaches only the scan input of its chain's first flop and that every scan enable follows ``scan_en``, which is what the functional false path to the partitions' scan inputs rests on.
     - one scan input left open, one scan enable tied low, one scan input that also drives functional logic
   * - ``check-four-state``
     - Simulates the RTL of the top with both partitions in Icarus after a conversion by Yosys, every register starting unknown. Both resets are held for their minimum length, and after 400 idle core cycles every output must be 0 or 1.
     - the reset of the readout's ``slot_active`` removed
   * - ``check-flat-timing``
     - Links the top's final netlist with the partition's, reads the parasitics of the top and of each partition copy, and times setup and hold at SS and FF in both modes, one corner a session. It reports the worst paths that cross a partition boundary.
     - a partition's parasitics missing, with a net removed or cut short, a register's clock disconnected, an unknown cell
   * - ``check-targets``
     - Measures, on the final databases, the utilization of each level over its own core, the channel and strip widths and pin sides of the top, the SLVT share per level and in total, and the clock skew and insertion delay across both levels.
     - a third of the partition's cells turned SLVT, ``u_part1`` moved by 3 um, a lane pin on the left edge, the core cut by a tenth, ``u_part0``'s clock arrivals shifted by 100 ps

In run 008 the scan check passes every chain of both levels, the four-state check passes all 20 outputs, and the target check passes SLVT (0%), the channels, strips and pin sides.
Flat timing fails by 29.2 ps of setup on three broadcast paths into ``u_part0`` and by 2.2 ps of hold on six scan hops inside ``u_part3``, and registers on the two sides of a partition boundary are up to 64.0 ps apart against 30 ps.

Note that the scan simulation has no delays, so it shows connectivity and function but not shift timing, which the sign-off command's shift mode checks.
The four-state run converts the RTL first, and a ``case`` on an unknown selector takes its default branch there, which is optimistic.
