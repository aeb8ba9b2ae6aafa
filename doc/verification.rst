Verification
============

The top-level testbench is self-checking and is written from the Lyttelton-EBR Interface, independently of the RTL.
It drives the sector, muon and register ports, predicts every lane word and every register read with a reference model, and compares them cycle by cycle.
Each run is selected by ``test=NAME``.
The sign-off command runs the testbench on the RTL and on the netlists, with coverage and mutants, and the results of every run are recorded in runs/.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - what it checks
   * - ``workload``
     - Six objects every cycle over many events, with overlap objects, muons and markers 150 or more cycles apart. Every slot and counter matches the model. Prints both figures and writes the switching activity for power analysis.
   * - ``r1_muon_overlap``
     - 17 muons in the overlap of one partition's two regions on consecutive cycles, the last one the cycle before a marker. The first 16 appear on the muon lane in both regions' slots in arrival order, and the 17th counts once in MUON_DROP of each region.
   * - ``r2_commit``
     - Bounds written across several boundaries without a COMMIT leave routing unchanged. After a COMMIT the new set applies from one boundary on, for objects and muons together. Bound writes while ``pending`` is set return ``cfg_err`` and change nothing. Commits are swept across a marker in steps of one core cycle, and each loads at that boundary or the next, never in part.
   * - ``r3_core_reset``
     - A core reset alone between register accesses, then traffic. Requests during the reset return ``cfg_err`` while STATUS stays readable, ``core_reset_seen`` is set, and slots stay empty until the first boundary after a commit.
   * - ``r4_drain``
     - A swap while both FIFOs of a pair hold entries of the old event and one of them fills past three quarters with the new event. The drain finishes first and the RTL assertions hold, in both revisions.
   * - ``r5_snapshot``
     - Drops in every cycle across several snapshots, then a quiet snapshot. The sum of all snapshots equals the drops that the model predicts, for every counter.
   * - ``resets``
     - Each reset alone and both together, at the minimum length, from a random start state and in mid-traffic. No port takes a transfer in reset, the outputs follow the Interface, section Resets, and an access in the first cycle after each reset ends is carried out.
   * - ``reset_cfg_transfer``
     - ``rst_cfg_n``, and separately ``rst_core_n``, at the minimum length starting in each ``clk_cfg`` cycle of a register transfer. A held request returns ``cfg_err`` and is not forwarded, the handshake recovers, and no request takes effect twice.
   * - ``markers``
     - Mismatched sector markers, ``mu_event`` alone, markers 149 and 150 cycles apart, markers held for several cycles and the first marker after a reset. Boundaries, MARKER_MISMATCH and MARKER_EARLY match the model.
   * - ``full_fifo``
     - One FIFO driven past full, with a drop in a cycle in which an entry leaves. Drops are counted for that FIFO. In Revision B the other sector of the pair, while it has a waiting head, still gets at least every second grant.
   * - ``full_half``
     - More than 64 objects for one bank and more than 16 muons for one region in one event. The excess is dropped and counted, and the stored objects and muons all go out.
   * - ``saturation``
     - Counters driven past 0xFFFF stay at 0xFFFF, and a snapshot of a saturated counter restarts the count.

Reference model
---------------

The reference model takes the port stimulus and predicts the lanes and the register port.
It models the event logic, the shadow and active bounds with ``pending`` and ``loaded``, and the region match.
For every partition it models the FIFOs, the bank arbiters of the revision under test, the fill counts of both halves and the muon stores cycle by cycle, so the order and the drops of objects are exact.
A COMMIT or SNAPSHOT takes effect in a core cycle that the ports bound only to a window, so the model accepts each cycle in that window and checks that one of them explains every later output.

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

The partition RTL carries three SystemVerilog assertions, which Verilator checks in every run of both revisions.

* The reader never reads a bank entry at or beyond the fill count of its half.
* The reader never reads the entry that is written in the same cycle.
* No draining head waits while its bank writes an entry of the new event.
