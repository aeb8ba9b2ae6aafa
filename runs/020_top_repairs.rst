Run 020: the register port and muon lane repairs, both levels of both revisions built again
===========================================================================================

Run 020 built every level from an empty ``build/`` on a new machine, in the order of ``make signoff`` but one step at a time, with the committed thread counts.
The top's flow was mended twice while it ran, and each time the top started again from the first stage that the change reads.
The partition's steps ran on the files of commit ``03d8c50``, whose partition inputs no later commit of the run changes, the top from synthesis on at ``648128a``, from global route at ``29dc6bc`` and its final stage at ``c8e038d``.
It is therefore not one ``make signoff`` from a clean checkout.

.. list-table::
   :header-rows: 1

   * - step
     - ended (UTC)
     - result
   * - partition, RTL to GDS and its views
     - 11:21
     - setup +46.9 ps at SS, hold +2.3 ps at FF in the flow's final report
   * - ``signoff run`` of the partition (1 thread)
     - 12:17
     - SIGNOFF PASS, 28 checks
   * - Revision B's partition (ECO), its views and checks
     - 12:59
     - SIGNOFF PASS, 29 checks; equivalence, scan and disturbance (138 cells added, none moved) pass
   * - top, first attempt
     - 12:01
     - stopped at global route (DPL-0036, below)
   * - top, second attempt from global route
     - 13:13
     - stopped in the final stage at a slew of 350.3 ps (below)
   * - top, third to fifth attempts from the final stage
     - 15:33
     - each stopped in the new reroute (below)
   * - top, sixth attempt from the final stage
     - 15:56
     - stopped at the reroute's slew check, 362.6 ps (below)

The top's sign-off, Revision B's top, its sign-off, the hand-off and the own checks were not run in this session.

The partition
-------------

The partition is run 019's design, built here from an empty folder, and sign-off reads the same figures to the last digit: 54.89% of the core (5,417.1 um2 of cells), setup +46.9 ps at SS, hold +2.3 ps at FF, 56.03 mW, 0.920% drop, latency 266.1 ps, skew 43.6 ps, port skew 22.7 ps, clock edge 46.6 ps at TT.
With ``resets_dropped`` in place of ``resets`` its mutation check catches 29 of 30 mutants and 20 of 20 in control logic.
Revision B's partition reads 55.004% (5,431.4 um2), setup +48.2 ps and hold +4.2 ps, as in run 019.

The top's RTL
-------------

The register port holds a request's fields from the edge that first samples ``cfg_req`` high until the transfer has ended, and the muon lane data register clears in reset with its valid flag.
The new run ``resets_dropped`` takes the place of ``resets`` in both lists.
On the RTL of commit ``03d8c50``, before the repairs, it fails at both levels with seven errors, and every other run of both lists passes:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - error on the RTL of ``03d8c50``
   * - 10571
     - lane 3 of partition 2 is not valid but carries ``9718a0ddea7a5e0b``, the sixth muon of region 5
   * - 11415
     - lane 3 of partition 0 is not valid but carries ``0dec0d0c8b7aaaf2``, the sixth muon of region 0
   * - 12078 to 15450
     - each of the five reads of BOUND_ETA[0] returns the data of the write dropped before it, ``015502aa``, ``02330144``, ``00cc0311``, ``01e70099`` and ``03010202``, where ``00070200`` is expected

On the mended RTL every run passes at both levels.

Muon list 3's read data
-----------------------

Each of the 64 read data nets of muon list 3 now has a BUFx6f midway under ``u_part3``, placed before global placement::

    [INFO FLW-0764] 64 muon read data repeaters under u_part3 from 297.95 um, row at 1.62 um

At global route none of the 64 lane gate inputs or the 64 legs from the memory reads 140 ps at SS (an own session on ``5_1_grt.odb`` with a 140 ps limit), where run 019 read 180.8 ps, and routed none of them comes within 10 ps of the 320 ps limit (run 019: 379.6 and 372.0 ps).

The first attempt: global route
-------------------------------

Repair at global route stopped in its own legalization::

    [INFO DPL-0034] Detailed placement failed on the following 1 instances:
    [INFO DPL-0035]  wire14360
    [ERROR DPL-0036] Detailed placement failed.

An own session on the same database showed ``wire14360``, a BUFx16f, at (1.40, 99.36) um, in the 2 um channel between ``u_part2`` and the die's left edge, which has no rows.
Its net was ``muon_data_q[46]``, which the global router took from the muon input register at the foot of ``u_part2`` up that channel and over the partition into the hub, round the crowded strip under it.
The nearest row was 34 um away, beyond the legalizer's reach of 100 rows.
The channel holds no pins, so its routing capacity is now 0 on every layer, and the second attempt from global route passed repair with 171 buffers on 88 nets and no overflow.

The second attempt: slew on a feed leg
--------------------------------------

The final stage's slew repair stopped at one of ``u_part1``'s feed legs::

    [INFO FLW-0835] u_part1/brd_data[220]: 350.30 at SS, driver u_part1_brd_data_220_feed made a BUFx4f_ASAP7_75t_L
    [INFO FLW-0835] u_part1/brd_data[367]: 326.45 at SS, driver u_part1_brd_data_367_feed made a BUFx4f_ASAP7_75t_L
    [ERROR FLW-0836] 1 pins still within the margin of the slew limit at SS: {{u_part1/brd_data[220]} 332.47}

The leg runs 88 um from the feed repeater at the feed's foot, (238.0, 136.6) um, up the feed to the pin at (249.3, 211.2) um, and it is held from repair.
An own session on the extracted routed top tried other drivers on the two legs:

.. list-table::
   :header-rows: 1

   * - driver of both legs
     - ``brd_data[220]`` at SS
     - ``brd_data[367]`` at SS
   * - BUFx4f RVT (as routed)
     - 350.3 ps
     - 326.5 ps
   * - BUFx4f LVT
     - 332.5 ps
     - 309.6 ps
   * - BUFx4f SLVT
     - 323.2 ps
     - 300.6 ps
   * - BUFx5 LVT, SLVT
     - 320.4 ps, 312.0 ps
     - 298.4 ps, 290.4 ps
   * - BUFx6f LVT
     - 311.4 ps
     - 290.1 ps

Even a BUFx6f leaves ``brd_data[220]`` near the limit, so the wire holds most of the delay.
At global route the same legs read 303 and 331 ps, and several other legs into ``u_part1`` read over 320 ps there that routed well under it, so the estimate cannot pick the legs out.
The final stage now routes such a net again: the slew analysis lists the nets that a faster flavour leaves within the margin, and the final stage takes the fill cells out, gives each listed net a rule of double width and spacing, routes it again with the other wires kept, puts the fill back, and reads the slews on extracted wires in a session of its own.

The reroute
-----------

The reroute stopped three times, each after about 25 minutes of detailed routing, since the router takes the whole routed top again in its first pass (779 markers at its end with the fill cells in, 45 to 55 with them out) before it settles:

.. list-table::
   :header-rows: 1

   * - attempt
     - what stopped it
     - mended in
   * - third
     - nine ``Rect Only`` markers on M4 and M5 at the wide leg's jogs, left after 64 passes (``FLW-0875``)
     - ``c3370e9``: double width and spacing on M3, M6 and M7 only
   * - fourth
     - the final stage's session has no ``FILL_CELLS`` to put the fill back
     - ``c3370e9``: the fill masters are taken from the cells removed
   * - fifth
     - ``DPL-0050``, no fill for the cells that the trim made SLVT
     - ``4d57d95``: SLVT fill masters added

The fourth attempt ran beside a copy that routed the leg again without the wide rule, and both reached 0 markers before the fill stopped them, so neither got as far as its slew check.

The sixth attempt routed the leg again with double width and spacing on M3, M6 and M7, reached 0 markers, put the fill back, and its slew check stopped the stage::

    u_part1/brd_data[220]                 310.00  362.55  -52.55 (VIOLATED)
    [ERROR FLW-0879] 1 pins within 10 ps of the 320 ps slew limit at SS after the nets were routed again

The leg came out slower than before (350.3 ps), so wide wires on those layers do not mend it.
Its wires, summed by layer from the databases, show why: the routed leg is about 190 um long, twice the 88 um between the repeater and the pin, and both routes run about 100 um on M5, which keeps its width:

.. list-table::
   :header-rows: 1

   * - route of ``u_part1_brd_data_220_feed_net``
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - as routed (``6_1_fill.odb``)
     - 19.0 um
     - 38.4 um
     - 29.8 um
     - 99.6 um
     - 2.8 um
     - 0
   * - routed again, wide on M3, M6 and M7
     - 21.2 um
     - 36.9 um
     - 28.0 um
     - 99.3 um
     - 4.6 um
     - 2.4 um

The next step is the feed's own arrangement: the legs that climb furthest up the feed are driven from its foot, 88 um and more from their pins, in a channel without rows, and none of this was tried.

Boundary skew
-------------

The routed trim, now with SLVT cells at hand, brought every partition's worst boundary skew under 30 ps by the insertion tables at SS:

.. list-table::
   :header-rows: 1

   * - partition
     - routed, before the trim
     - after the trim
     - cells swapped
   * - ``u_part0``
     - 39.8 ps
     - 27.1 ps
     - 2 to SLVT
   * - ``u_part1``
     - 40.6 ps
     - 26.2 ps
     - 3 to SLVT
   * - ``u_part2``
     - 44.2 ps
     - 27.4 ps
     - 3 to SLVT
   * - ``u_part3``
     - 26.6 ps
     - 26.6 ps
     - none

These figures come from the analysis session of the second attempt, on the extracted routed top before the feed leg was routed again, and the trim came out the same in every later attempt.
The project's flat check, which measures the skew across the boundaries on both netlists, was not run, so the target stays open.

The top's views
---------------

The views script now measures every setup and hold arc again with the derates on the clock of its input's own delay (``flow/ebr_partition/views.tcl``).
The partition's views are byte for byte those of the earlier script at all three corners of the routed partition, and the flow's own files were written by it in this run.
The routed top's views were not written, since the top did not reach the hand-off.
On the placed top at SS (``3_place.odb``, an own session with the new script and the top's functional constraints), 2,016 of the 2,024 setup and hold values are now derated:

.. list-table::
   :header-rows: 1

   * - clock
     - values written
     - worst setup arc, as written by ``write_timing_model`` and derated
     - worst hold arc, as written and derated
   * - ``clk_core``
     - 1,884
     - 2,985.23 and 3,131.84 ps (``scan_en`` rise); 189.29 and 197.75 ps without ``scan_en`` (``mu_event`` fall)
     - 3.06 and 3.92 ps (``scan_in[7]`` fall)
   * - ``clk_cfg``
     - 132
     - 160.25 and 167.23 ps (``cfg_addr[9]`` fall)
     - 3.06 and 3.92 ps (``scan_in[8]`` fall)

The other 8 values keep the model's figures without the derate, and warning FLW-791 names them: ``rst_core_n`` into ``clk_core``, ``rst_cfg_n`` into ``clk_cfg`` and ``scan_en`` into ``clk_cfg``.
A copy of the partition's constraints without ``brd_event``'s input delay stops the views with FLW-788.
The views' clock-to-output delays carry no derate either: for the routed partition's ``lane_select`` at SS the view gives 325.78 ps, where timing of the routed partition gives 326.27 ps without the derate and 342.59 ps with it.
That is listed as open, and it is not mended.

Not checked
-----------

- The top of either revision was not finished in this session, so its sign-off, the flat timing, scan shift and four-state checks of the top, the targets and the hand-off did not run on release 1.1.
- The wide-wire reroute did not bring the feed leg under the limit (362.6 ps in the sixth attempt).
- The views' clock-to-output arcs carry no derate (above).
- Revision B's partition stays at 55.004% of the core, 0.5 um2 over the target.
- This is not one ``make signoff`` from a clean checkout.
