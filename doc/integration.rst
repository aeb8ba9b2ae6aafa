Lyttelton-EBR Integration
=========================

Lyttelton-EBR is handed to chip integration as one hard block, ``ebr_top``, which holds four instances (``u_part0`` to ``u_part3``) of the hardened partition ``ebr_partition``.
Integration places ``ebr_top`` only, but the partition's outline, pins and views are given as well, since the partition is a block of its own that can be used again.
The functions of the ports and the register map are given in the Lyttelton-EBR Interface, and the floorplan, clock tree and power grid in the Lyttelton-EBR Specification.

This is release 1.0: the design that run 017 built with ``make signoff`` from a clean checkout of commit ``46d5f7d``, which rebuilt the layouts of runs 015 and 016 unchanged.
These notes describe release 1.0, which is rebuilt from that commit, except where they name the flow of later commits.
The flow at later commits builds release 1.1: its partition passes sign-off in runs 019 and 020, and both revisions of its top in run 021, built one step at a time on one build rather than by one ``make signoff`` from a clean checkout, and these notes will follow release 1.1 once it is built that way.
Release 1.1's top keeps the part of the strip's foot beside the notch free of cells, and its routed trim moves the top's boundary leaves before the partitions' branches (Lyttelton-EBR Specification, sections Floorplan and Clock tree); its figures are in run 021's record.
The views that the flow writes now carry the derate in their setup and hold arcs on both clocks (see Timing views and hand-off), and release 1.0's top views do not.
The design is not signed off.
Every level of both revisions passes sign-off in run 017, and the project's flat timing across the hierarchy passes, but two of the project's own targets stay missed: skew across a partition boundary (30.4 ps at SS against 30 ps) and the partition's utilization (58.1% against 50 to 55%).
Figures below that name runs 009, 010 or 013 were not measured again on runs 015 to 017; the floorplans and pins of both levels are the same in runs 009 to 017, so pin positions still describe the block.
Every figure below names the run that measured it, and figures without a run are limits or settings of the design.

Outline
-------

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - item
     - ``ebr_top``
     - ``ebr_partition``
   * - outline
     - L in a bounding box of 534.6 x 267.3 um, with the notch from (267.3, 133.65) to the top right corner
     - 117.666 x 111.78 um
   * - core
     - (1.08, 1.08) to (533.52, 266.22) um without the notch, 105,878.4 um2
     - 117.342 x 111.24 um, 13,053.1 um2
   * - routing and supply layers
     - M1 to M7
     - M1 to M6
   * - supply pins
     - M7 straps
     - M6 straps
   * - macros
     - four ``ebr_partition``, four ``fakeregfile_64x64``
     - six ``fakeregfile_128x64``

The top's database and its abstract are the full rectangle of 534.6 x 267.3 um.
The notch is kept free by a placement blockage and by an obstruction on every routing layer over it, and it is meant for the link deserializers.
The partitions stand where the Lyttelton-EBR Specification, section Floorplan, places them.
``u_part0``, ``u_part1`` and ``u_part2`` are mirrored (FN), so their pin edge faces right, and ``u_part3`` is unmirrored (N), so its pin edge faces left.

Pins
----

Every signal pin of both levels is on an edge of the outline, and no pin stands on an edge that the tables do not list.
Positions are the pin centers along the edge, read from the routed databases (partition run 009, top run 010), and the partition's are given in its own frame.
Within a range, pins are in the order given.

ebr_top
~~~~~~~

The top's pins are 0.2 um long, reaching into the L from its edge, and as wide as their layer's minimum width (24 nm on M4 and M5, 32 nm on M6 and M7).
They sit on routing tracks at least 1.5 tracks clear of any supply strap.
The top edge and the right edge of the bounding box carry no pins.

.. list-table::
   :header-rows: 1
   :widths: 20 20 12 38 10

   * - edge
     - range (um)
     - layers
     - ports, in order
     - pins
   * - notch vertical edge (x 267.3)
     - y 133.968 to 137.724
     - M4, M6
     - ``sec0_data[0:63]``, ``sec0_event``, ``sec0_valid``
     - 66
   * -
     - y 137.744 to 141.328
     - M4, M6
     - ``sec1_*``, in the same order
     - 66
   * -
     - y 141.372 to 145.116
     - M4, M6
     - ``sec2_*``, in the same order
     - 66
   * - notch horizontal edge (y 133.65)
     - x 267.600 to 272.988
     - M5, M7
     - ``sec3_*``, in the same order
     - 66
   * -
     - x 273.084 to 279.708
     - M5, M7
     - ``sec4_*``
     - 66
   * -
     - x 279.804 to 286.476
     - M5, M7
     - ``sec5_*``
     - 66
   * - left edge (x 0)
     - y 3.024 to 6.588
     - M4, M6
     - ``mu_data[0:63]``, ``mu_event``, ``mu_valid``
     - 66
   * -
     - y 6.608 to 10.960
     - M4, M6
     - ``cfg_ack``, ``cfg_addr[0:9]``, ``cfg_err``, ``cfg_rdata[0:31]``, ``cfg_req``, ``cfg_wdata[0:31]``, ``cfg_write``, ``clk_cfg`` (y 10.908, M4), ``rst_cfg_n``
     - 80
   * -
     - y 11.004 to 11.984
     - M4, M6
     - ``scan_en``, ``scan_in[0:8]``, ``scan_out[0:8]``
     - 19
   * -
     - y 135.756
     - M4
     - ``clk_core``
     - 1
   * -
     - y 139.692
     - M4
     - ``rst_core_n``
     - 1
   * - bottom edge (y 0)
     - x 39.696 to 94.672
     - M7
     - from ``u_part0``: ``lane0_data[191:0]``, ``lane0_valid[2:0]``, ``lane0_start``, ``lane0_region[0]``, each beside the pin of the same signal of group 2
     - 197
   * -
     - x 39.708 to 94.668
     - M5
     - from ``u_part2``: the same signals of group 2, each straight below its pin on ``u_part2``
     - 197
   * -
     - x 116.028 to 123.324
     - M5, M7
     - from the top, groups 0 and 2: ``lane<p>_data[255:192]``, ``lane<p>_valid[3]``, ``lane<p>_region[2:1]``
     - 134
   * -
     - x 169.356 to 224.316
     - M5
     - from ``u_part1``, group 1 as for group 2
     - 197
   * -
     - x 247.568 to 251.152
     - M5, M7
     - from the top, group 1
     - 67
   * -
     - x 294.348 to 349.308
     - M5
     - from ``u_part3``, group 3
     - 197
   * -
     - x 389.200 to 392.796
     - M5, M7
     - from the top, group 3
     - 67

The lane pins of a partition are in the order of its own lane pins, so bit b of lanes 0, 1 and 2 stand side by side (see below).
``lane<p>_region[2:1]`` are constant and carry the partition index.
The supply pins are the M7 straps themselves, 378 shapes on VDD and 380 on VSS, 0.544 um wide apart from two of each net at 0.16 um.

ebr_partition
~~~~~~~~~~~~~

The partition's pins are 0.096 um long and 24 nm wide, on the left edge (M4) and the bottom edge (M5) of its own frame.
In ``ebr_top`` the mirrored instances show the left edge on their right.

.. list-table::
   :header-rows: 1
   :widths: 16 22 50 12

   * - edge
     - range (um)
     - ports, in order
     - pins
   * - left (x 0), M4
     - y 1.500 to 9.468
     - ``reg_addr[0:4]``, ``reg_read``, ``reg_snapshot``, ``reg_rdata[0:15]``
     - 23
   * -
     - y 11.004 to 17.484
     - ``scan_in[0:7]``, ``rst_n`` (y 13.884), ``clk_core`` (y 14.268), ``scan_en`` (y 14.604), ``scan_out[0:7]``
     - 19
   * -
     - y 19.500 to 33.180
     - ``brd_region[0:1]``, ``brd_data[0:63]`` (sector 0)
     - 66
   * -
     - y 33.420 to 47.100
     - ``brd_region[2:3]``, ``brd_data[64:127]`` (sector 1)
     - 66
   * -
     - y 47.340 to 61.020
     - ``brd_region[4:5]``, ``brd_data[128:191]`` (sector 2)
     - 66
   * -
     - y 61.212 to 74.940
     - ``brd_region[6:7]``, ``brd_data[192:255]`` (sector 3)
     - 66
   * -
     - y 75.132 to 88.860
     - ``brd_region[8:9]``, ``brd_data[256:319]`` (sector 4)
     - 66
   * -
     - y 89.052 to 102.972
     - ``brd_region[10:11]``, ``brd_data[320:383]`` (sector 5), ``brd_event`` (y 102.972)
     - 67
   * - bottom (y 0), M5
     - x 25.020 to 26.124
     - ``lane_start``, ``lane_select``, ``lane_valid[0:2]``
     - 5
   * -
     - x 26.412 to 79.980
     - ``lane_data``, bit b of each lane side by side (``[b]``, ``[64+b]``, ``[128+b]``) for b = 0 to 63
     - 192

The supply pins are 21 M6 straps on each net, 0.288 um wide, across the full width (x 0.162 to 117.504), VDD centred at y 1.167 + 5.4 k um and VSS at y 0.783 + 5.4 k um for k = 0 to 20.
The partition's abstract obstructs M1 to M6 over x 0 to 117.504 and y 0 to 111.677 um and leaves M7 free.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 18 20 24 24

   * - clock
     - port
     - period
     - uncertainty, setup and hold
     - registers
   * - ``clk_core``
     - ``ebr_top``, left edge, y 135.756, M4
     - 943 ps (``func``), 10 ns (``shift``)
     - 28.3 ps and 8 ps (``func``), 300 ps and 8 ps (``shift``)
     - the partitions and the top's core domain (scan chains 0 to 7)
   * - ``clk_cfg``
     - ``ebr_top``, left edge, y 10.908, M4
     - 10 ns
     - 300 ps and 8 ps
     - the ``clk_cfg`` side of the register port (scan chain 8)
   * - ``clk_core``
     - ``ebr_partition``, left edge, y 14.268, M4
     - as above
     - as above
     - all of the partition

The two clocks are asynchronous, and the chip needs no phase relation between them.
Timing takes a 5% derate on every delay (0.95 early, 1.05 late) and 10% on the memories, whose views are typical only.
Inside ``ebr_top`` each partition's clock pin has a branch of its own, built as the Lyttelton-EBR Specification, section Clock tree, describes.

Insertion at the partition pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's Liberty views carry its insertion from the clock pin to its registers (``min_clock_tree_path`` and ``max_clock_tree_path``), taken with the pin's edge between 10 and 80 ps.
The clock pin has a ``max_transition`` of 80 ps in every view.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - corner (run 009)
     - minimum, rise and fall (ps)
     - maximum, rise and fall (ps)
     - mean at sign-off (ps)
     - pin capacitance (fF)
   * - SS
     - 191.5, 214.6
     - 257.8, 276.0
     - 273.5
     - 13.60
   * - TT
     - 148.5, 160.2
     - 197.0, 211.4
     - 197.5
     - 13.78
   * - FF
     - 123.5, 129.7
     - 161.6, 174.0
     - 155.6
     - 14.06

The mean at sign-off is measured from the pin driven by a BUFx2 with the partition alone.
Within the partition the sign-off reads 43.7 ps of clock skew and 23.9 ps of clock slew at TT against a limit of 60 ps (run 009).

The registers behind the partition's ports see less than the view's one figure, and registers on the two sides of a partition boundary must stand within 30 ps.
Each view therefore comes with a table, ``ebr_partition_<corner>_insertion.txt``, of the late clock arrival from the clock pin at the registers behind each port bus (minimum, mean and maximum), at the pin's edge of 10, 45 and 80 ps, and the top's tree aims each partition's clock pin with it.
At a 45 ps edge (run 015's partition, tables written in run 016):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - registers behind
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``brd_data`` (384 inputs)
     - 223.4 to 242.2, mean 231.7
     - 172.7 to 188.2, mean 179.2
     - 142.6 to 156.7, mean 148.5
   * - ``rst_n``
     - 228.5
     - 176.6
     - 146.2
   * - ``lane*_data`` (outputs)
     - 218.1 to 232.9, mean 226.0
     - 168.6 to 179.4, mean 174.3
     - 139.1 to 148.2, mean 143.9
   * - ``reg_rdata`` (outputs)
     - 226.2 to 231.5, mean 230.8
     - 174.7 to 179.1, mean 178.5
     - 144.6 to 148.4, mean 147.8

The tables hold every data bus of the partition; Revision B's give figures up to 1.5 ps later (224.9 to 243.5 ps for ``brd_data`` at SS), since its ECO keeps the clock tree's cells but routes the partition's wires again, the clock's among them.

Insertion at the top's ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chip drives each clock port with a source latency of 0, and the block's insertion from the port is its own.
The mean arrival below is the one that the port budgets count from (see Port budgets).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure (run 010)
     - SS
     - TT
     - FF
   * - ``clk_core``, mean arrival at the top's registers
     - 496.4 ps
     - 376.6 ps
     - 307.8 ps
   * - ``clk_cfg``, mean arrival at its registers
     - 170.0 ps
     - 126.5 ps
     - 103.0 ps

The partition clock pins see edges of 25 to 43 ps (32 ps at TT at most in run 016).
Each partition's clock branch has a delay buffer at its head (a BUFx24 in run 016), sized at the tree stage so that the partition's registers behind its ports stand with the top's registers across its boundary, by the views' insertion tables (see Insertion at the partition pins).
In flat timing of run 016's routed top at SS the partitions' registers arrive on average 19.0 ps (``u_part0``), 11.6 ps (``u_part1``), 10.5 ps (``u_part2``) and 10.6 ps (``u_part3``) after the top's, and at FF 8.4 to 14.5 ps after them.
Registers on the two sides of a partition boundary are planned within 30 ps, and the worst pair reads 30.4 ps at SS and 28.4 ps at FF (run 016; 60.2 ps at SS in run 015).

Port budgets
------------

Each port budget gives the chip a share of the cycle outside the block, and the block keeps the rest less the setup uncertainty of the constraints (28.3 ps on ``clk_core`` and 300 ps on ``clk_cfg`` and in the shift mode).
The outside share is set as an input or output delay that counts from the mean clock arrival at the block's own registers, not from the clock port.
The constraints take that arrival from the register closest to the mean (``at_mean_arrival``, from the sign-off command's ``sdc.tcl``).
The budgets therefore hold for a chip register that is clocked when the block's registers are on average, 496.4 ps after the ``clk_core`` port at SS in run 010, and any difference comes off one side.
Every minimum delay is 0, so an input may change from that arrival on, and an output holds until then.
Inputs are driven by a ``BUFx2_ASAP7_75t_R``, and outputs carry 4 fF.
The partition's functional constraints load its lane outputs (``lane_*``) with 30 fF instead, since the top's first leg from a lane pin is up to 100 um (27.8 fF in run 013).
Its shift constraints keep 4 fF on them.

ebr_top, func mode
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 32 12 18 18 20

   * - ports
     - clock
     - chip (outside)
     - ``ebr_top`` (inside)
     - inside path
   * - ``sec<s>_data``, ``sec<s>_valid``, ``sec<s>_event``
     - ``clk_core``
     - 330 ps
     - 584.7 ps
     - pin to the input register beside it
   * - ``mu_data``, ``mu_valid``, ``mu_event``
     - ``clk_core``
     - 425 ps
     - 489.7 ps
     - pin to the input register
   * - ``lane<p>_*``
     - ``clk_core``
     - 470 ps
     - 444.7 ps
     - partition lane register (or the top's muon lane register) through a port buffer beside the pin
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - ``clk_cfg``
     - 4,000 ps (40%)
     - 5,700 ps
     - pin to the ``clk_cfg`` side
   * - ``cfg_ack``, ``cfg_err``, ``cfg_rdata``
     - ``clk_cfg``
     - 4,000 ps (40%)
     - 5,700 ps
     - ``clk_cfg`` side to the pin
   * - ``scan_in[7:0]`` and ``scan_out[7:0]``
     - ``clk_core``
     - 330 ps and 470 ps
     - 584.7 ps and 444.7 ps
     - scan port buffer and the chain's end flop
   * - ``scan_in[8]`` and ``scan_out[8]``
     - ``clk_cfg``
     - 330 ps and 470 ps
     - 9,370 ps and 9,230 ps
     - as above
   * - ``scan_en``
     - ``clk_core`` in the shift mode
     - held at 0
     -
     - timed in the shift mode only
   * - ``rst_core_n``, ``rst_cfg_n``
     - none
     - asynchronous
     - 613 ps
     - pin to the first stage of its synchronizer, no hold check

In the shift mode both clocks run at 10 ns, and every port, ``scan_en`` and the scan ports included, has 40% of the period (4,000 ps) outside on each side, counted from the mean arrival of its own clock.
The resets keep their 613 ps bound in the shift mode.

ebr_partition
~~~~~~~~~~~~~

Every input and output of the partition is registered beside its pin, so each side keeps most of the cycle.
The same budgets apply in the shift mode at 10 ns.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - ports
     - outside (``ebr_top``)
     - inside (``ebr_partition``)
     - at 10 ns
   * - inputs: ``brd_*``, ``reg_addr``, ``reg_read``, ``reg_snapshot``, ``rst_n``, ``scan_en``, ``scan_in``
     - 330 ps
     - 584.7 ps
     - 9,370 ps
   * - outputs: ``lane_*``, ``reg_rdata``, ``scan_out``
     - 470 ps
     - 444.7 ps
     - 9,230 ps

Inside ``ebr_top`` the partitions are timed by their views, not by these budgets, and the outside share is the top's.
The top owns the broadcast from its launch register to the partition pins, which has no retiming stage, and the lane wires from the partition pins to the top's pins.
After global placement the partition's flow makes each of its 197 lane port buffers a ``BUFx6f_ASAP7_75t_L``, sized for the 30 fF of the top's first leg.
A block that uses the partition elsewhere must meet the same 330 ps and 470 ps at SS from the partition's mean register clock arrival.

Results at the ports
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - check (run 017)
     - ``ebr_partition``
     - ``ebr_top``
   * - setup at SS
     - +4.3 ps
     - +32.4 ps
   * - hold at FF
     - +3.0 ps
     - +4.6 ps
   * - lane output setup at SS
     -
     - +43.5 ps (run 016, on the layout that run 017 rebuilt), +43.2 ps with Revision B's partition
   * - port register clock skew, ``clk_core``, limit 47.2 ps
     -
     - 26.2 ps at SS, 38.7 ps at FF
   * - flat timing across the hierarchy, both modes
     -
     - setup +4.3 ps at SS, hold +3.9 ps at FF

Resets
------

Both resets are active low and asynchronous at the pins, and each passes a two-flop synchronizer on its own clock, so every register sees a synchronous reset.
Each must be held low for at least 40 ns (4 ``clk_cfg`` periods) with both clocks running, alone or together.
The partition's ``rst_n`` is a synchronous input, driven in ``ebr_top`` by one register per partition and registered once more at the partition pin.

At power-up the chip should:

#. run ``clk_core`` and ``clk_cfg`` and hold ``scan_en`` at 0,
#. hold ``rst_core_n`` and ``rst_cfg_n`` low for at least 40 ns,
#. raise both, and raise ``cfg_req`` no earlier than for edge Gr+3 to sample it, since an earlier request is refused,
#. read STATUS until ``core_ready`` is 1, and clear ``core_reset_seen`` by writing 1,
#. write the bounds and a COMMIT, since every slot stays empty until the first accepted boundary after the first COMMIT.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - event
     - edge
   * - top ``clk_core`` registers enter reset
     - Cf+3
   * - partition registers enter reset
     - Cf+4
   * - top ``clk_core`` registers leave reset, first sector and muon inputs taken
     - Cr+3
   * - partition registers leave reset
     - Cr+4
   * - ``clk_cfg`` side in reset, and leaves it
     - Gf+3, Gr+3
   * - first request carried out
     - ``cfg_req`` first sampled high at Gr+3 or later

Cf and Cr are the first ``clk_core`` edges that sample ``rst_core_n`` low and high, and Gf and Gr the same ``clk_cfg`` edges for ``rst_cfg_n``.
In silicon a synchronizer can add one edge to each of these.
What each reset does at the ports is given in the Lyttelton-EBR Interface, section Resets.
The Interface sets no minimum length for the partition's ``rst_n`` on its own, and in ``ebr_top`` it is low for as long as the synchronized core reset.

Scan
----

Every flop is a scan flop, and a chain never mixes ``clk_core`` and ``clk_cfg``.
Chains shift with ``scan_en`` at 1, both resets held high and both clocks at 10 ns, and ``scan_en`` is also the test enable of every clock gate.
The scan flops (SDFH) have only an inverted output, so whether a chain returns its input inverted depends on the inversions along it.
Test patterns must therefore take each chain's polarity from the netlist, as the project's shift check does.

.. list-table::
   :header-rows: 1
   :widths: 12 12 22 12 28 14

   * - chain of ``ebr_top``
     - clock
     - ports
     - flops
     - made of
     - lockup latches
   * - 0 to 6
     - ``clk_core``
     - ``scan_in[i]``, ``scan_out[i]``
     - 5,552
     - 524 top flops and chain i of every partition (4 x 1,257)
     - 5
   * - 7
     - ``clk_core``
     - ``scan_in[7]``, ``scan_out[7]``
     - 5,551
     - 523 top flops and chain 7 of every partition
     - 5
   * - 8
     - ``clk_cfg``
     - ``scan_in[8]``, ``scan_out[8]``
     - 74
     - top flops only
     - 0

.. list-table::
   :header-rows: 1
   :widths: 18 14 30 38

   * - chain of ``ebr_partition``
     - clock
     - ports
     - flops
   * - 0 to 7
     - ``clk_core``
     - ``scan_in[i]``, ``scan_out[i]``
     - 1,257 each (10,056), no lockup latch

The top's chains hold 44,489 flops in all (run 010), and the partition's chains are those of run 009.
A top chain enters and leaves each partition through a lockup latch (``DLLx1_ASAP7_75t_L``, named ``scan_lockup_<chain>_<n>``), which is transparent while its clock is low and takes the clock of the side that launches into it.
With four partitions in a row, a chain has one latch in front of the first partition, one between each pair and one after the last.
Each top chain starts and ends on the top flops nearest its own scan pins, and every scan port of the top has a ``BUFx2`` beside its pin.
The partition's chains are stitched by location and reordered by clock leaf once its tree is built, as the Lyttelton-EBR Specification, section Scan, describes.

The functional constraints of the top declare the partitions' scan inputs false paths, because each reaches only the scan input of its chain's first flop, which ignores it while ``scan_en`` is low.
The partition's scan check proves that isolation on its netlist, and the shift mode times these paths.
A design that uses the partition elsewhere must put a lockup latch at each chain's entry and exit wherever its clock branch differs from the partition's.
The shift check passes on all 8 chains of the partition (run 009) and all 9 chains of the top (run 010, ``make check-scan-top``, 714 s).

Supply
------

Both levels use VDD and VSS.
The static drop limit of 3% per rail is shared as 1.0% inside a partition and 2.0% at the top, since the drops of the two levels add.
The drop is taken at TT (0.70 V) with the activity of the testbench's ``workload`` run.

.. list-table::
   :header-rows: 1
   :widths: 18 34 16 16 16

   * - level
     - fed at
     - limit
     - VDD
     - VSS
   * - ``ebr_partition`` (run 009)
     - all 21 M6 supply straps of each net
     - 1.0%
     - 0.920% (6.44 mV)
     - 0.881% (6.17 mV)
   * - ``ebr_top`` (run 010)
     - 1,325 points on VDD and 1,231 on VSS, on M7
     - 2.0%
     - 1.53% (10.7 mV)
     - 1.75% (12.3 mV)

The worst VDD drop of the top is at ``u_part1`` (190.5, 198.8), and the worst VSS drop at the top right corner of the strip beside ``u_part1`` (252.0, 256.0).
Inside ``ebr_top`` the partition's own drop adds to the top's at its M6 pins, and the worst drops of runs 009 and 010 add up to 2.45% on VDD and 2.63% on VSS, under 3% on both rails.

The top's feed points model a chip grid of M8 straps at a 40 um pitch, which would join every M7 strap of the block at each crossing.
Each M7 strap of VDD is fed every 40 um along it from y = 20 um, and each strap of VSS from y = 40 um, half a pitch apart.
The points are written from the top's floorplan into its sign-off configuration by ``make top-power-sources``, and they stand there as the list that the drop check reads.
A chip grid that feeds the M7 straps more sparsely than this gives more drop than the figures above.
Sign-off reads 274.6 mW for the top at TT over the ``workload`` run, with each partition counted at the 56.16 mW of its own run (runs 009 and 010).

Timing views and hand-off
-------------------------

``make handoff`` takes the final files of both levels as they stand and writes the hand-off from them.
The hand-off holds each revision in a folder of its own, ``build/handoff/revision_a`` and ``build/handoff/revision_b``, and every file name carries its revision, so that a file copied out of its folder still names it.
Within a revision each level has the files below.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - view
     - ``ebr_partition``
     - ``ebr_top``
   * - layout
     - GDS
     - GDS, with the partitions' cells
   * - netlist
     - Verilog of the routed partition
     - Verilog of the routed top, with the partitions as instances
   * - parasitics
     - SPEF of the routed partition
     - SPEF of the top's own nets
   * - constraints
     - ``func`` and ``shift`` SDC
     - ``func`` and ``shift`` SDC
   * - abstract
     - LEF
     - LEF
   * - timing
     - Liberty at SS, TT and FF
     - Liberty at SS, TT and FF

.. list-table::
   :header-rows: 1
   :widths: 14 14 16 16 40

   * - view
     - corner
     - voltage
     - temperature
     - used for
   * - slow
     - SS
     - 0.63 V
     - 100 C
     - setup and slew
   * - typical
     - TT
     - 0.70 V
     - 25 C
     - power, drop and clock slew
   * - fast
     - FF
     - 0.77 V
     - 0 C
     - hold

Sign-off times every mode at all three corners.
One set of extraction rules serves every corner, so each level has one SPEF.
The Liberty views are scalar, one corner a session.
Their data inputs are taken at the kit's slew limit of 320 ps, which each view sets as ``max_transition`` on those pins, and the clock pin at 10 to 80 ps.
The setup and hold values of both levels' views are measured again on the derated paths, each data input on the clock of its own input delay and into that clock's registers.
Values that no clock period bounds keep ``write_timing_model``'s figures without the derate: the arcs of ``rst_core_n`` and ``rst_cfg_n``, which ``set_max_delay`` bounds, and the top's arcs from ``scan_en`` into its ``clk_cfg`` registers (8 of the top's 2,024 values, named by warning FLW-791 in the views' logs).
The views' clock-to-output delays carry no derate either: for the partition's ``lane_select`` at SS the view gives 325.8 ps, and timing of the routed partition 326.3 ps without the derate and 342.6 ps with it, so a chip-level run that reads the views sees outputs about 5% early.
Paths through the memories rest on their typical-only views with the 10% derate, so every figure that touches them is an estimate.
The SDC files source the sign-off command's ``sdc.tcl`` for the mean clock arrival, and a tool outside this flow needs that file or the delays written out against a fixed latency.
The memories (``fakeregfile_128x64`` and ``fakeregfile_64x64``) have no layout in the kit, so the GDS holds them as empty cells, and DRC and LVS take them by their LEF pins.
The top's GDS includes the partition's.

Rebuilding
----------

A stage runs again when the content of what it reads has changed, and not for a newer file date alone.
Run 015 was built stage by stage, the partition from RTL to GDS in about 90 minutes on 8 threads and the top in about 60; run 016 took the top from its clock tree stage on 6 threads in about 60 minutes and Revision B's ECO on 8 in about 90. Run 017 ran ``make signoff`` in one piece from a clean checkout in 225.5 minutes, with the same thread counts, and rebuilt the same layouts.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Revision A
     - result
   * - ``make partition-final``
     - the partition from RTL to GDS under ``build/ebr_partition``
   * - ``make partition-views``
     - its abstract and its Liberty views at the three corners
   * - ``make top-final``
     - the top from RTL to GDS under ``build/ebr_top``, against the partition's views, scan chain report and GDS
   * - ``make top-power-sources``
     - the top's feed points, needed again only after a change to the top's floorplan or grid
   * - ``make handoff``
     - the hand-off of both levels
   * - ``make signoff-partition``, ``make signoff-top``
     - ``signoff run`` at each level
   * - ``make signoff``
     - all of the above with the project's own checks, and Revision B; steps that do not wait on each other run side by side, at most three and within 15 threads, and each leaves its exit status in ``build/signoff_steps``

Revision B is built on Revision A's layout.
``make revision-b-sources`` writes a copy of the RTL, testbench and model with Revision B's patches under ``build/revision_b``.
``make partition-b`` then makes Revision B's partition from Revision A's routed partition (``ECO_START`` names another routed database) under ``build/ebr_partition_b``.
It synthesizes the patched RTL for comparison, applies the ECO, proves the result equal to Revision B's RTL, runs the scan and disturbance checks, shows that the proof and the disturbance check fail on damaged copies, and signs the partition off with Revision A's routed partition as the frozen start.
In run 016 the ECO took 80 minutes on 8 threads, most of it in detailed routing, since the router takes every signal net of the partition again from its global route (see Open items), and its sign-off 13 minutes on 4 threads.
``make partition-b-views`` writes Revision B's partition views, and ``make top-b`` makes Revision B's top from Revision A's routed top with Revision B's partition GDS merged in its place, since the partition keeps its outline, pins, abstract and clock tree; ``make signoff-top-b`` signs it off against Revision B's views.

Revision A and Revision B
-------------------------

Revision B changes the bank arbitration and nothing seen at the block's ports.
The rules are given in the Lyttelton-EBR Interface, section Bank arbitration, and the change and its ECO in the Lyttelton-EBR Specification, section Revision B.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - Revision A
     - Revision B
   * - grant order in a bank
     - drain, round-robin
     - drain, owed grant, three-quarter full, round-robin
   * - arbiter flops per partition
     - six ``rr_next``
     - six ``rr_next`` and six ``owed``
   * - ports, pins, outline, macros, clock tree
     - as above
     - unchanged
   * - partition layout
     - routed from RTL (run 015)
     - ECO on run 015's routed partition: 138 cells added, 18 removed, none moved or resized, each ``owed`` flop an SDFHx4 (run 016)
   * - partition scan chains
     - 8 x 1,257 flops
     - six chains of 1,258 flops and two of 1,257, each ``owed`` flop after a neighbour on the neighbour's clock leaf (run 016)
   * - partition setup at SS, hold at FF
     - +4.3 ps, +3.0 ps (run 015)
     - +4.1 ps, +3.2 ps (run 016)
   * - partition power at TT
     - 56.25 mW (run 015)
     - 56.27 mW (run 016)
   * - partition sign-off
     - SIGNOFF PASS (run 015)
     - SIGNOFF PASS, 29 checks, among them frozen against Revision A (run 016)
   * - partition views
     - written (run 015)
     - written (run 016)
   * - top
     - routed, SIGNOFF PASS (run 016)
     - run 016's top with Revision B's partition merged in, SIGNOFF PASS (run 016)

The two revisions grant alike as long as neither FIFO of a pair holds 8 or more entries while the other holds fewer (``make revision-b-arbiter-check``), so the difference shows only under the load that the change is for.

Open items
----------

Sign-off items stand with their figures and causes in the sign-off configuration's list of open items (``signoff/pending``), and the rest come from the run records.

.. list-table::
   :header-rows: 1
   :widths: 28 50 22

   * - item
     - figure
     - run
   * - skew across a partition boundary
     - 30.4 ps at SS against 30 ps, between ``u_broadcast.brd_data[358]`` and ``u_part0``'s register of that bit; 28.4 ps at FF passes. The top aims each partition's clock branch with the views' tables of the clock arrival at the port registers and trims it by flavour once routed, but ``u_part0``'s branch routed 8.2 ps later than its aim, and with LVT and RVT alone the trim only makes a branch later (60.2 ps in run 015). No aim can bring a partition under 26.4 ps by the tables, since the 384 broadcast registers are clocked over 34.0 ps at SS and the partition's registers behind the broadcast bus over 18.8 ps; two trials in run 017 that narrowed the feed legs' detours and the broadcast registers' spread were not taken. Release 1.1's top passes: its routed trim also moves the leaf buffers of the top's boundary registers, and the flat check reads 27.3 ps at SS and 18.7 ps at FF (27.2 ps and 17.6 ps with Revision B's partition)
     - 016, 017, 021
   * - partition utilization
     - 58.1% after routing against 50 to 55%; release 1.1's partition reads 54.9% and passes, and Revision B's 55.004%
     - 015, 017, 020
   * - repair on the extracted routed wires
     - only by threshold flavour: a repair stage on each routed level swaps cells to another flavour of the same footprint (two registers of the partition for hold, three drivers of the top for slew); a hold buffer's route with the other wires kept did not converge, and repair buffers on the routed top broke its routing in run 010
     - 010, 015
   * - Revision B partition
     - signed off (run 016); its ECO routes every signal net of the partition again from its global route, since the router stopped on a pin without access point of an untouched net when the other wires were kept (run 011), so of the 18,587 nets whose wires differ from Revision A's, 228 are the patch's and the rest the router's (the disturbance check lists them); its clock cells, macros and grid stay as in Revision A
     - 011, 016
   * - hand-off
     - written by run 017's ``make signoff`` from a clean checkout (``make handoff``, HANDOFF PASS), with the top's abstract cut at the notch and with no layer above M7 (22 obstruction rectangles on 11 layers)
     - 017
   * - release bars
     - ``signoff run --release`` has not been run at any level, since items are open
     - 017
