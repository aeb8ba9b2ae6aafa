Run 003: first top placement and global route
=============================================

The top was synthesized with the partition as a black box, placed on the L and routed globally, against an abstract written from the depth-8 partition of run 001 (110.7 x 105.3 um).
Four threads were used, and the chain from RTL to global route took 9 min 57 s.

The L was derived for 54% from the top's synthesized area with the partitions counted at their outline: a die of 505.08 x 252.54 um with the notch from x 252.54 and y 126.27.
The top has 24,066 cells of 3,314 um2 at synthesis (4,265 scan flops) and 34,070 cells of 3,721.5 um2 after placement, and the L is 54.3% used.
The channel between ``u_part2`` and ``u_part0`` came out at 11.87 um and the one between ``u_part0`` and ``u_part1`` at 11.99 um.

Setup at SS after placement was WNS -486.5 ps and TNS -1,053,830 ps.
Nearly all of it is the scan enable, which drives 4,265 SE pins with no buffer tree yet:
``u_sector_input.sector_data_q[6]/SE`` and ``u_broadcast.brd_data[88]/SE`` head the list.
The worst functional path was -112.8 ps, into a muon drop counter (``u_counters.gen_counter[10].u_counter.live[3]``).
Lanes had +188 ps, sector inputs +455 ps and the register-port crossings at least +138 ps.

Global routing left 16,245 overflow (M6 12,763, M5 2,127, M7 967, M2 388), mostly over the partitions.
The group-3 muon lane nets crossed ``u_part3`` instead of using the band above it, and M7 demand over ``u_part2`` was high.
The two feed paths held: the 12 um channel to ``u_part0`` carried 375 nets on 770 free tracks (M3, M5 and M7, no straps) and the strip to ``u_part1`` 434 nets on 1,099, with no congested cell in either.
That confirms the fix for the channel's track count (design review row R11) on this route.

Fixes for the next run: the real abstract at FIFO depth 10 and the L derived again from it, the scan enable held low by case analysis in functional timing and buffered for slew, the group-3 muon lane registers beside their pins right of ``u_part3``, and the cause of the overflow over the partitions.
