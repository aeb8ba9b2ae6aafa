Run 011: Revision B as an ECO on the routed partition
=====================================================

Revision B's partition was made from Revision A's routed partition of run 009 by the scripted stage ``make partition-b-eco`` on 4 threads, and checked with the project's own checks and with ``signoff run``.
The stage was developed on run 007's partition and then run on a copy of run 009's ``6_final.odb`` (sha256 ``157c64eb...``), which the same command takes from ``build/ebr_partition`` when ``ECO_START`` is left out.
The patch, placement, equivalence, scan, disturbance and timing came out as intended, and routing did not: the layout is not signed off.

Patch
-----

Each arbiter loses the three gates of its frozen ``rr_next`` update (``_15_``, ``_16_``, ``_17_``) and gains 22 cells and the ``owed`` flop, 138 cells in all.
The two grant gates (``_13_``, ``_14_``) stay and read favoured in place of ``rr_next``.
The first patch, mapped by Yosys alone, put favoured three gates behind the occupancy flops, and on run 007 the worst path then ran from ``g_sector[0].g_local[0].u_fifo.occupancy[3]`` through favoured and the grant to ``write_data_q[42]``.
Favoured is now built by hand from the flops' inverted outputs (an ``OAI21`` fed by an ``OAI21`` and an ``AOI21``), and the head and occupancy nets reach the rest of the patch through a buffer each.

.. list-table::
   :header-rows: 1

   * - patch, on run 007
     - setup WNS at SS (flow's report)
   * - Yosys alone (AND3, inverter, AO32)
     - -24.1 ps, through favoured
   * - inverter, NAND3 and AO32 by hand
     - -32.1 ps, through favoured
   * - OAI21 and AOI21 by hand
     - -2.5 ps, through a head, whose nets now also fed the update
   * - as above, heads and occupancy buffered
     - +4.7 ps (run 007 itself: +5.2 ps)

Placement and routing
---------------------

The new cells take each arbiter's free rows, the placement blockage of 4 rows by 100 sites that global placement left, and the script removes the blockage.
In run 009 the free rows of ``g_pair[0].g_local[1]`` and ``g_pair[1].g_local[0]`` overlap by one row, and the first arbiter keeps the overlap.
Detailed placement with every other cell locked moved nothing.

Routing took most of the run, and each fix below met the next fault:

* The router run on the patched database, every net regular, swept the whole partition (22 min for its first pass on 4 threads) and ended that pass with 1,349 markers, nearly all M1 and M2 spacing far from the patch, as in run 006.
* With the untouched nets marked special in the database it routed the patch in seconds, but it does not see a special net's regular wires, and it drops them when it writes its result (28 shorts in the sign-off's trace, and every untouched net unrouted). Before that it crashed in ``dbITerm::setAccessPoint`` on the access points that the flow's router had stored.
* The stage therefore routes in a copy read from DEF, in which ``eco/hold_nets.py`` turns every untouched net into special wiring of its own shapes, and writes the new routes into the database. A full round trip through DEF was tried first and lost the database's arbiter hierarchy, which left the SPEF unreadable for those cells (STA-1648).
* Held wires on M2 across the free rows left some new pins no way out: 14 shorts on M2 after 10 passes, 130 markers when every net with M1 or M2 over the free rows was routed again.
* With M1 allowed to the rerouted nets, 5 markers were left after 12 passes. The four held nets that they named were then routed again with the patch, and the second attempt ended with no marker (227 nets routed again).

That database passed every check but routing, DRC and LVS at sign-off:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed
         fail shorts: 18 shorts: _01676_ to _02230_ to _22106_ to the inside of g_pair[2].g_local[1].u_bank.u_arbiter/owed$_SDFFE_PN0P_, g_pair[2].g_local[0].u_bank.u_arbiter/owed_n to the inside of FILLER_106_1429, ...
   FAIL  routing      4 of 12 items passed
         fail rules/Short/M1: 31 ... _00581_ and inst:FILLER_130_1168 at 63.353 35.590 um ...
         fail rules/Corner_Spacing/M2: 10 ... _19347_ and net4706 at 13.242 9.315 um ...
   FAIL  drc          3 of 4 items passed
         fail rule/M2.S.6: 4 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
   SIGNOFF FAIL ebr_partition_b (not signed off): 26 passed; failed: routing, drc, lvs, record

Three causes show in the markers.
The new M1 wires ran where fill was placed after routing, and the fill includes decaps with M1 of their own.
The scan flop has pins and an obstruction on M2, and held M2 wires crossed the six owed flops, which the router does not report against special wiring.
The router also held new wires to other spacing rules against special wiring than against regular wires, which left corner spacing (M2, M3) and end-of-line markers beside held wires.

Placing fill before routing and routing again every net with M1 or M2 over a scan flop (15 nets on run 009) were tried as fixes, and the router then ended both of its first attempts with markers (24 after 12 passes, 33 after 22), so neither is in the stage.
Routing the held nets as regular wires that the router may not move, or a routing blockage over the free rows in the partition's own flow, are the next steps.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - result on the database of run 011
   * - ``make partition-b-equivalence``
     - proven: 10,062 registers matched by name, 11,511 points, none unproven
   * - ``make partition-b-equivalence-fails``
     - fails as it must: 162 points unproven with one favoured ``OAI21`` swapped for an ``AOI21``
   * - ``make partition-b-scan``
     - every chain shifts (8 of 8), every one of the 10,062 flops on a chain; fails on balance alone, chains of 1,257 to 1,260 flops
   * - ``make partition-b-disturbance``
     - passes: 138 cells added, 0 moved, 18 removed, 0 resized (fill apart: 332 added, 24 removed, 15 resized); 245 nets with other wiring, all among those the script routed again or removed; supplies unchanged
   * - ``make partition-b-disturbance-fails``
     - fails as it must: 439 cells added or moved with 301 more moved by a site
   * - sign-off ``equiv``, ``rtl``, ``frozen``
     - pass; ``frozen``: 138 added, 18 removed, 0 moved or resized, 245 nets rerouted
   * - sign-off ``record``
     - fails: ``runs/signoff.csv`` has no row for ``ebr_partition_b``, and the run was not recorded

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - run 009, Revision A
     - run 011, Revision B
   * - setup WNS at SS
     - +15.4 ps
     - +12.0 ps
   * - hold WNS at FF
     - +0.2 ps
     - +0.2 ps
   * - placed cells, cell area
     - 28,973, 5,832.7 um2
     - 29,093, 5,846.4 um2
   * - power
     - 56.16 mW
     - 56.17 mW
   * - clock skew
     - 43.7 ps
     - 43.6 ps
   * - router markers
     - 0
     - 87
   * - ECO stage time
     - not applicable
     - 30 min (two routing attempts, then fill, report and GDS); sign-off 14 min

The worst setup path of Revision B runs from ``g_sector[1].g_local[1].u_fifo.head_draining`` through the frozen grant gate ``_14_`` of ``g_pair[0].g_local[1]`` to ``write_data_q[51]``, so favoured is off the critical path.

Not checked
-----------

The layout is not signed off.
The top was not built or timed with Revision B's partition, and no views of it were written.
The scan shift check fails on chain balance, which Revision B cannot keep with the owed flops in their arbiters' chains.
Hold on the new scan hop from ``rr_next`` to ``owed`` was read only as part of the partition's worst hold (+0.2 ps at FF).
