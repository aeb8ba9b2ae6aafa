Run 015: lane drivers in the partition, flavour repairs on both routed levels
=============================================================================

Run 015 rebuilt both levels from synthesis to GDS with the committed flow on 8 threads, the partition first and the top against its views.
It took the cause of run 013's lane misses into the partition, moved the ``clk_cfg`` leaf that broke the clock slew limit, and added a repair stage on each routed level that changes only the threshold flavour of a few cells.
Other runs shared the machine throughout (a top trial, Revision B's ECO), so the stage times below are longer than the flow needs alone.

Causes
------

* Lanes of ``u_part0`` (run 013: -40.7 ps at SS on 15 ports).
  Port buffering put a BUFx2 (RVT) at every lane pin of the partition, and the partition's constraints loaded its outputs with 4 fF.
  The top's first leg from a lane pin is up to 100 um (27.8 fF), so the partition's view gave 431 ps from its clock pin to ``lane_data[120]`` with a 226 ps edge, and that edge slowed the hub repeater after it too.
* Clock slew at four ``clk_cfg`` pins (run 013: 61.5 ps at TT).
  The four registers at the register port's left end (``u_cfg_port.host_request`` and the ``clk_cfg`` reset synchronizer) hung on a leaf buffer 83 um away, with 288 um of routed wire, since the sinks are moved to their nearest leaf after the tree and no other leaf stood nearer.
  Splitting leaves at 8 sinks in place of 12 left that leaf as it was, and the four pins read 61.521 ps at TT again in a trial top (run 013's flow with the split at 8, ``signoff run --only clocks``).
* The partition's routed hold (this run, before the repair stage): one scan hop at -2.2 ps at FF (``u_regs.g_counter[6].u_counter.live[13]`` to ``g_sector[4].g_local[0].u_fifo.g_entry[8].stored[12]/SI``), which the tree stage's repair had met with its 6 ps margin.
* The top's routed slew (this run, before the repair stage): two pins over 320 ps at SS, ``_20551_/B`` at 333.6 ps behind a BUFx2 (RVT) with 111 um of wire, and ``u_part1/brd_data[151]`` at 325.5 ps behind its feed repeater, a BUFx4f (RVT), with a third pin at 316.5 ps.

Fixes
-----

* Every lane port buffer of the partition is a BUFx6f (LVT), set after global placement (``flow/ebr_partition/global_place.tcl``), and the constraints load the lane pins with 30 fF, so repair and sign-off see the top's leg.
  The view now gives 361 ps at 28 fF with a 60 ps edge (interpolated from ``ebr_partition_slow.lib``, ``lane_data[120]``).
* Each ``clk_cfg`` leaf buffer stands amid its own sinks once they are moved and split (``recentre_clock_leaf`` in ``flow/ebr_top/cts_repair.tcl``); two leaves moved. The split stays at 12 sinks.
* Flavour repairs ahead of each level's final report (``flow/lib/flavour_eco.tcl``): an analysis in an openroad session of its own extracts the routed wires, reads them for each corner on its own, and picks cells to swap to another flavour of the same footprint and pins; the final report's session swaps them, so no cell moves and no wire changes, and the GDS is written after it.
  At the partition each endpoint under 2 ps of hold slack at FF has its launching register made RVT (``flow/ebr_partition/hold_eco.tcl``): two registers, the scan hop from -2.2 to +7.5 ps and a bank write-data input from +1.1 to +12.1 ps, with setup through the swapped counter register at +7.4 ps.
  At the top each data pin within 10 ps of the 320 ps slew limit at SS has its driver made the next faster flavour (``flow/ebr_top/slew_eco.tcl``): the three drivers above, RVT to LVT.

Two attempts failed on the way and are not in the flow:

* A hold buffer (HB1xp67) at each such endpoint, legalized with every other cell locked and routed with every other net kept: the detailed route swept the whole partition and stood at 840,322 violations after half of its first pass, and was stopped.
* The flavour analysis in the final report's own session: extraction there dropped the router's patches from the database that the report then wrote (9 patches left of about 52,700), and sign-off failed routing (15,076 M2 minimum-area markers among others), DRC and LVS (15 wires missing from the GDS). With the analysis in its own session the database keeps 52,681 patches, and the same two registers are swapped.

The partition's views after the repair differ from those before it in one value, the setup arc of ``scan_en`` in the slow view (306.5 to 313.0 ps), since the swapped counter register is slower to set up; the top was therefore built again from synthesis against them.

Results
-------

The partition (``signoff run``, 4 threads, 18 minutes):

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   SIGNOFF PASS ebr_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: setup_slack_ns=0.004288 hold_slack_ns=0.002982 ir_drop_pct=0.9206 utilisation_pct=58.10

.. list-table::
   :header-rows: 1

   * - partition, sign-off
     - run 009
     - run 015
   * - setup at SS, hold at FF
     - +15.4 ps, +0.2 ps
     - +4.3 ps, +3.0 ps
   * - lane pin, 28 fF, from the clock pin (view at SS)
     - 431 ps, 226 ps edge
     - 361 ps, 60 ps edge
   * - hold buffers (HB cells in the final netlist)
     - 1,734
     - 1,642
   * - utilization, cell area
     - 58.1%
     - 58.1%, 5,835.5 um2
   * - static drop VDD, VSS
     - 0.920%
     - 0.921%, 0.881%
   * - clock skew, latency at SS; port skew
     - 43.7 ps, 273.5 ps
     - 41.5 ps, 271.5 ps; 24.0 ps

The top (``signoff run``, 6 threads, 46 minutes, with the rows of the three misses taken out of the open items):

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   SIGNOFF PASS ebr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: setup_slack_ns=0.022682 hold_slack_ns=0.004648 ir_drop_pct=1.6246 port_skew_ns=0.0292 clock_slew_ps=39.33

.. list-table::
   :header-rows: 1

   * - top, sign-off at SS unless marked
     - run 013
     - run 015
   * - output setup, lanes
     - -40.7 ps, 15 ports
     - +65.1 ps (``lane0_data[113]``)
   * - register setup; hold at FF
     - +28.8 ps; +5.8 ps
     - +22.7 ps; +4.6 ps
   * - data slew over 320 ps
     - 1 pin, 355.0 ps
     - none, worst 309.0 ps (``u_part1/brd_data[151]``, 325.5 ps before the repair)
   * - clock slew at TT
     - 61.5 ps, 4 ``clk_cfg`` pins
     - 39.3 ps
   * - port skew, ``clk_core``
     - 17.0 ps
     - 21.1 ps
   * - static drop, VDD and VSS
     - 1.30%, 1.79%
     - 1.53%, 1.62%
   * - flat timing (own check), setup at SS; hold at FF
     - -32.2 ps; +0.2 ps
     - +4.3 ps; +3.8 ps, both modes pass
   * - skew across a partition boundary at SS (own check)
     - 53.4 ps
     - 60.2 ps, missed

The project's own checks (``make own-checks``): scan shift passes on the partition's 8 chains and the top's 9, the four-state run passes, flat timing passes at SS and FF in both modes, and the targets miss the partition's utilization (58.1%) and the skew across a partition boundary at SS (60.2 ps against 30 ps; 25.1 ps at FF passes), each damaged input failing as it should.
The boundary skew moved the wrong way: the partitions' broadcast input registers are now 12 to 25 ps before the top's registers on average, and the top's broadcast registers (502.3 to 533.3 ps at SS) stand after all of them (469.5 to 500.7 ps), so that no register of the broadcast group is within 30 ps of every partition's; ``signoff/pending`` gives the window that a pass needs.

Pictures: ``images/015_partition_routed.png``, ``images/015_top_routed.png``, ``images/015_top_congestion.png`` (global route, before the tree's repair), ``images/015_top_drop_vdd.png`` and ``images/015_top_drop_vss.png``.

What failed or went unchecked
-----------------------------

Revision B's ECO was run again on this partition (6 threads, detailed route about 2 hours with Revision A's top flow beside it) and routed without violations; its flavour repair found no hold endpoint under 2 ps.
Its final report reads -36.8 ps of setup at SS (-435.3 ps in all), from the new ``owed`` register of ``g_pair[1].g_local[1]``'s arbiter through the patch's three gates into the grant and on to ``write_data_q[61]``, the path that is Revision A's worst at +4.3 ps.
The ``owed`` register is an SDFHx1 that drives five loads with a 110 ps edge (107.5 ps from its clock); the ECO places the patch's cells at their smallest size and repairs no setup, which the 15.4 ps of run 009 had absorbed (+12.0 ps in run 011).
Its sign-off (``signoff/ebr_partition_b.toml``, 6 threads, 13 minutes, Revision A's run 015 database as the frozen start) passes 28 checks, among them frozen, routing, DRC, LVS, drop and the gate simulation, and fails only setup: -36.8 ps at SS on 20 of 20,724 endpoints (-435.3 ps in all), the path above.
Its equivalence, scan and disturbance checks were still running when this was recorded, and Revision B's views and top were not built on run 015.
Both levels were built stage by stage with the committed flow, not by one ``make signoff`` from an empty build folder, and the partition's final stage ran three times (the failed hold buffer, the in-session analysis, the final version) on the same routed database.
The top's final stage ran against the partition's GDS as it stood after the third.
