Run 006: ECO on the routed partition
====================================

The routed partition of run 005 failed sign-off on slew and on IR drop.
A scripted ECO (``make partition-eco``) was written to repair both on the routed database, and the attempt stopped in detailed routing, so nothing was signed off again.
Eight threads were used.

Cause
-----

Of the 64 SE pins over the slew limit, 61 belong to entry flops of ``g_sector[0].g_local[0]``, which sit 8 to 13 um left of their scan enable buffer ``place5433``.
That BUFx6f drives 84 SE pins, and the far ones see up to 387.5 ps at SS against 320 ps.
The other three are SE pins of ``g_local[1]`` on the same buffer, just over the limit.
The other five pins lie on two nets that an AOI22x1 drives about 60 um across the partition: ``_17641_`` from ``_25250_`` and ``_17657_`` from ``_25279_``, each with two loads.
Repair at global route had met all of them on estimated parasitics.

Drop on VDD is high only on the rail between rows 404 and 405, at 109.62 um.
That rail reads 1.3 to 7.1 mV from x = 95 um to 109 um, while the rails a row or more below read under 0.5 mV.
``bank_clock_buffer_10`` and ``_11`` stand one above the other on that rail at x = 107.7 um, and ``_8`` and ``_9`` do the same at x = 94.7 um (5.6 mV).

Fix
---

The ECO reads ``6_final_before_eco.odb``, a copy of the signed-off database that the make target keeps once, with its extraction for each corner.
It makes these changes:

.. list-table::
   :header-rows: 1

   * - change
     - cells
     - placed at (um)
   * - 30 and 31 SE loads of ``g_local[0]`` taken from ``place5433``, split at their median row, each half on a BUFx6f driven from ``place5433``'s input net ``net5445``
     - ``scan_enable_0_buffer``, ``scan_enable_1_buffer``
     - (12.312, 33.750), (11.610, 38.070)
   * - a BUFx4f halfway along each long AOI22x1 net, driving both loads
     - ``repeater_0_buffer``, ``repeater_1_buffer``
     - (67.122, 79.650), (64.962, 77.490)
   * - ``bank_clock_buffer_10`` moved one row down and ``_11`` six, onto the VDD rails at 109.08 and 108.00 um, nets unchanged (the script asks for two rows for ``_10``, and the legalizer settles it one row higher)
     - the two BUFx12
     - (107.676, 109.080), (107.406, 108.000)

Fillers are removed, every other cell is locked while ``detailed_placement`` legalizes the six (0.4 um at most), and the wires of the twelve touched nets are destroyed before ``global_route -end_incremental`` and ``detailed_route``.
Fill, ``global_connect`` and the write of ``6_1_fill.odb`` follow, and the make target then runs the flow's final report, the GDS merge and ``report_final.tcl``.

Routing
-------

The first attempt stopped in the router's first iteration on a pin that the ECO had not touched::

    [ERROR DRT-1231] Pin g_sector\[1\].g_local\[1\].u_fifo.g_entry\[4\].stored\[18\]$_DFF_P_/SE does not have access point

Its net (``net5568``) is now routed again as well, and the second attempt passed that point.
Its first iteration, though, swept the whole partition in 12 min 33 s and ended with 1,324 violations, nearly all metal spacing on M1 (436) and M2 (744)::

    [INFO DRT-0199]   Number of violations = 1324.
    Metal Spacing      436    744      3      0      0      0      0      0      0

The second iteration took as long again and brought them down only to about 1,200.
Routing was stopped after 30 minutes, before the ECO wrote its database.
The extra routing was far more than twelve nets can explain, so the router presumably flags the kept wires near cell pins, perhaps through pin access that differs from the full run's.
This was not pursued further.

Placement estimates cannot stand in for the routed figures: on the database before the ECO they show no slew violation at all, and after the changes they give the same slack and clock tree as before (setup +21.9 ps at SS, hold +7.4 ps at FF, bank clock pins 329.9 to 351.6 ps at SS).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 005, sign-off
     - after the ECO
   * - slew over 320 ps at SS / TT
     - 69 / 19 pins, worst 387.5 ps
     - not measured
   * - VDD drop
     - 1.017 % (7.12 mV) at ``bank_clock_buffer_11``
     - not measured
   * - setup WNS at SS
     - +14.9 ps
     - not measured
   * - hold WNS at FF
     - +5.2 ps
     - not measured
   * - register clock insertion at SS, skew
     - 269.9 to 313.2 ps, 43.3 ps (flow, extracted)
     - not measured
   * - detailed route
     - 6 iterations, 62 min 43 s, 0 violations
     - stopped after 2 iterations and 30 min, about 1,200 violations

The partition's files are unchanged (``6_final.odb``, ``6_final.gds``), so sign-off and the views still stand as in run 005, and ``runs/signoff.csv`` has no row for the partition yet.
Not checked: slew, drop, timing and the clock tree after the changes, and whether the router's violations are real.

Run 007 took the same fixes into the clock-tree stage of the flow (a fanout limit, a slew margin in repair, and the bank clock buffers placed off the shared rail), and the partition then met slew and drop at sign-off without an ECO, so this ECO script was removed.
