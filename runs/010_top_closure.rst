Run 010: top closure against views that agree with flat timing
================================================================

The top was rebuilt from synthesis to GDS on 8 threads against the views of partition run 009, with every fix that the misses of run 008 called for.
Synthesis to global route took about 16 minutes and detailed route 23 minutes (0 violations after 15 iterations).
A repair on the extracted routed wires ran as a hook after detailed routing, and its second detailed route left the routing check with about 11,000 markers in each of three tiles and one LVS miss, so the database signed off here is the one saved ahead of it, and the hook is out of the flow.
A first routed top on views of run 007's partition (in ``build/ebr_top``, before run 009 was routed) served as a trial of the repair and of the route timing.

Views against flat timing
-------------------------

The views of run 007 read the broadcast into ``u_part0`` 149 ps better than flat timing, not 41 ps: the 41 ps compared two different worst paths.
``write_timing_model`` writes each arc as one number taken at 0 ps slew and without the 5% derate, while the partition's broadcast pins saw slews up to 1,011 ps in run 008, which no limit showed the top.

.. code-block:: text

   view of run 007, as signed off:              +119.89 ps   (flat -29.16 ps)
   derates folded in:                           +101.82 ps
   derates and the top's own pin slews:          -30.73 ps
   derates and the 320 ps limit (the fix):       +61.86 ps, pin flagged at 1,011 ps

The views are now taken at the kit's 320 ps slew limit on the data pins and a 10 to 80 ps window at the clock pin, with their setup and hold values measured again on the derated paths and ``max_transition`` on every pin, so that the top's repair sees the slews it must meet.
Flat timing also gives the banks their 10% derate now (it gave them 5%).

Boundary skew and the partition clock pins
------------------------------------------

The tree builder hung two partitions on each of two buffers about 100 um from their pins, which reached them with 215 to 288 ps edges at SS, and balanced them against a view insertion taken at 0 ps slew.
Each partition clock pin now has a branch of its own, two BUFx12 from the macro side's root, and the pins see 25 to 43 ps.
At the tree stage the partitions' registers stand 6 to 10 ps before the top's by their views, and in flat timing of the routed top 4 to 23 ps before them at SS (``u_part3`` stood 45.5 ps after them in run 008).
The top's own registers still spread over 79.6 ps at SS, so single pairs across a boundary reach 50.3 ps; a tree for the top from a central root was not built in this run.

.. code-block:: text

   top clk_core registers (slow, late): 4231 pins, 547.2 to 614.8 ps, mean 564.8 ps, skew 67.6 ps
   u_part0/clk_core (slow, late): 299.6 ps, with 257.8 ps inside 557.3 ps, -7.5 ps from the top's registers
   u_part3/clk_core (slow, late): 300.9 ps, with 257.8 ps inside 558.7 ps, -6.1 ps from the top's registers
   INFO clock/ss/top: 4191 registers, insertion min 508.0 max 587.7 mean 528.2 ps, skew 79.6 ps (late)
   INFO clock/ss/u_part0/offset: mean insertion -3.7 ps from the top's registers
   INFO clock/ss/u_part1/offset: mean insertion -5.1 ps from the top's registers
   INFO clock/ss/u_part2/offset: mean insertion -23.2 ps from the top's registers
   INFO clock/ss/u_part3/offset: mean insertion -10.1 ps from the top's registers
   INFO clock/ff/u_part0/offset: mean insertion +3.9 ps from the top's registers
   FAIL clock/ss/boundary: 50.3 ps between u_reset_ctrl.core_reset_n$_DFF_P_/QN and u_part2/reset_n_q$_DFF_P_/D
   PASS clock/ff/boundary: 20.6 ps between u_broadcast.brd_data[117]$_DFF_P_/QN and u_part2/brd_data_q[117]$_DFF_P_/D

Lane port buffers
-----------------

Each of the 788 partition-driven lane ports has a BUFx2 beside its pin, and ``u_part3`` stands at y 4.08 um with three rows under it for its own (review rows R12 to R15).
The port buffer rule of the electrical check passes.
``u_part0``'s lanes met their budget at global route (+51 ps in the trial) but miss by up to 46.6 ps routed, over about 120 um of the feed channel beside ``u_part0``, which has no rows.

Other misses of run 008
-----------------------

* Scan: each synchronizer's stages stand side by side and follow each other in their chain, the chains end beside their scan-out pins and differ by one flop at most, and the shift simulation passes all 9 chains (``make check-scan-top``, 714 s).
* Reset crossing: no lockup latch follows a synchronizer's first stage; the shift mode, which no longer holds ``scan_en``, got its own reset crossing entry.
* Gate simulation: the bank checks wait for a first reset, and every bench run passes on the synthesized and the final netlist.
* ``clk_cfg``: its sinks move to their nearest leaf and leaves over 12 sinks are split, so the worst clock pin edge at SS fell from 220 ps to 76 ps at the tree stage; sign-off reads 60.9 ps at TT at one pin against 60 ps.
* M7 markers: pins are placed once the grid stands, 1.5 tracks clear of any supply shape, and the routing check passes with no marker.
* Drop: the grid of the top is denser over the partitions, the channels, the band, the hub's foot and the muon stores (see the specification's power grid section), and the drop check passes (``runs/images/010_top_drop_vdd.png`` and ``_vss.png``, against ``008_top_drop_vdd.png`` and ``_vss.png``).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure (sign-off unless marked)
     - run 008
     - run 010
   * - setup WNS at SS
     - +12.1 ps (views of run 007)
     - -46.6 ps (lanes of ``u_part0``), -43.1 ps (broadcast into ``u_part0``)
   * - hold WNS at FF
     - -5.3 ps
     - -0.8 ps
   * - flat setup at SS
     - -29.2 ps
     - -109.1 ps
   * - slew over the limit
     - 17 pins, 361.8 ps
     - 24 pins, 733.7 ps (``u_part0``'s broadcast pins, unseen before)
   * - boundary skew, SS and FF
     - 60.8 ps, 64.0 ps
     - 50.3 ps, 20.6 ps
   * - clock pin slew at TT
     - 103.6 ps
     - 60.9 ps
   * - lane ports without a buffer
     - 788
     - 0
   * - LVS, router markers
     - pass, 2
     - pass, 0
   * - static drop, VDD and VSS
     - 9.21%, 5.76%
     - 1.53%, 1.75% (12.3 mV at the top right corner of the strip above ``u_part1``)

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1685 s
   PASS  ir           2 of 2 items passed, 824 s
   SIGNOFF FAIL ebr_top (not signed off): 25 passed; failed: parasitics, slack; open: clocks, electrical

The two failed checks are a pending row that no longer matched anything (parasitics, closed by the names) and the lanes' output setup, which had no pending row of its own; both rows are corrected in ``signoff/pending``.

What failed or went unchecked
-----------------------------

The repair on the extracted routed wires fixed 26 slew and 8 hold misses on the trial and on run 010, but its detailed route re-routed the whole top and left markers that the flow's own pass did not, so it stays out until its detailed route runs with the flow's settings and only on the touched nets.
Setup repair on the routed top stopped on GRT-0703.
Sign-off's extraction first left the 1,568 nets into and out of the lane port buffers with partial parasitics, and its power and drop checks stopped on them, because the buffers and their nets were named after their ports (``lane1_data[163]_port_buffer``), which readers of the parasitics take for a bus bit.
The flow now names them without brackets (``lane1_data_163_port_buffer``), and the signed-off database had the same names set on its routed database before fill and the final stage ran again; nothing else changed.
The shift-mode hold misses of ``scan_en`` and the flat figures count the port budgets from different means (the top's registers at sign-off, every register in flat timing).
