Run 013: stronger lane repeaters, feed repeaters off the notch's corner
=======================================================================

Run 013 took run 012's placement fixes and the three fixes that run 012's sign-off called for, and was routed to GDS from the floorplan on 8 threads (placement to GDS in 43 minutes, detailed route 0 violations after 15 iterations).
Its sign-off ran in full on 5 threads.

Fixes
-----

* The repeater in the hub on each of ``u_part0``'s lanes is a BUFx12f and the one in the strip a BUFx6f, in place of two BUFx4f, since the BUFx4f gave its 120 um leg a 144 ps edge.
* ``u_part1``'s feed repeaters stand 16 um clear of the notch, in the rows under ``u_part1``, since in the corner between the strip and the notch they took VSS to 2.26%.
* Only leaves of ``clk_core`` are halved for their edge, each keeping its buffer amid its half, since a halved ``clk_cfg`` leaf left a synchronizer's clock pin at 85.3 ps at TT.

Results
-------

.. code-block:: text

   FAIL  slack        35 of 38 items passed
         fail output_setup/func/SS: -0.040687 ns (at least 0), u_part0/lane_data[120] to lane0_data[120]; 15 of 1085 endpoints miss, by 0.2148 ns in all
   OPEN  electrical   11 of 13 items passed
         fail slew/func/SS: 1 pins over; worst lane1_data_89_port_buffer/A 0.355 ns (at most 0.32)
   OPEN  clocks       14 of 16 items passed
         fail slew/func/TT: 61.521 ps (at most 60), u_cfg_port.host_request$_DFF_P_/CLK; 4 of 4305 pins over
   PASS  ir           2 of 2 items passed
   PASS  lvs          7 of 7 items passed

.. list-table::
   :header-rows: 1

   * - figure (sign-off at SS unless marked)
     - run 012
     - run 013
   * - output setup, lanes of ``u_part0``
     - -37.3 ps, 42 ports
     - -40.7 ps, 15 ports, -214.8 ps in all
   * - register setup, hold at FF and in the shift mode, port skew
     - pass
     - pass
   * - data slew over 320 ps
     - 1 pin, 340.5 ps
     - 1 pin, 355.0 ps (a lane port buffer of ``u_part1``)
   * - clock slew at TT
     - 85.3 ps, 2 pins
     - 61.5 ps, 4 ``clk_cfg`` pins at the register port
   * - static drop, VDD and VSS
     - VSS 2.26%
     - 1.30%, 1.79%

The stronger repeaters took the worst lane from 1040.8 ps to 1014.8 ps of arrival at global route, but the worst routed lanes are those whose pins stand farthest from the hub.
On them the partition's lane driver, which its own flow sizes for a short wire, drives 100 um or more of the first leg (27.9 fF) with a 225.6 ps edge and takes 431.1 ps from its clock pin (flow's extraction, ``lane0_data[120]``).
The first repeater therefore has to stand beside the pins, in the channel under ``u_part0``, whose rows the floorplan cuts.

Run 014 tried that: it kept the channel's rows under the lane pins (x 37.7 to 96.7) for a BUFx6f beside each pin, split ``clk_cfg``'s leaves at 8 sinks in place of 12, and widened the legalizer's reach for the core reset synchronizer, which global placement drew 36 um from the nearest row.
Its global route ended with 16 overflowed cells at the corners of ``u_part2`` and ``u_part1`` (GRT-0116), where the pin repeaters' and the feed repeaters' wires turn, so it was not routed, and its changes are not in the flow.
They stay the next step for the lanes and the clock slew, with the repeater areas moved off those corners.

What failed or went unchecked
-----------------------------

Sign-off of this run is the one recorded for the top; it was not a clean ``make signoff`` from an empty build folder.
