top-eco-3: the ECO with the slew buffer halfway along long nets and a margin for port paths
==========================================================================================

The ECO of top-eco-2 left one open item in sign-off (signoff-top-7) and one in the flat timing
(eco-checks-1):

- u_spine.hop[7].b[30] had a slew of 394.9 ps at SS against 320. Its net runs from u_tile_10's
  node_sum[30] through two of the top's BUFx3 and 128 um of wire to the hop register, and the ECO
  had put its slew buffer at the driver, so the buffer drove the whole wire: 37.8 fF and 130.6 ps of
  wire delay.
- The port rst_n held into u_sequencer.u_result_fifo.out_valid by -0.3 ps at FF in the flat run,
  and by +3.1 ps in the ECO's timing through the tile's views. The port budgets count from the
  register nearest the mean clock arrival. In the flat run that mean takes in every register of the
  tiles, which are clocked about 19 ps earlier than the top's, so the port's data comes earlier.

Two changes went into the stage:

- daff276: the slew buffer of a net driven by a top cell goes halfway to the net's farthest load
  (flow/scripts/top_eco_place.tcl); a tile output's buffer stays at the driver, since there the
  tile's weak drive is the cause.
- bd69382 and e966ce6: an endpoint whose worst hold path starts at a data input port gets
  ECO_PORT_HOLD_MARGIN, 4 ps, beyond its round's margin (10 ps in round 1, 6 ps in round 2), which
  covers the 3.4 ps by which the flat run times such a path worse.

The run repeats the stage of commit e966ce6 on top-route-3's routed database (5_3_fillcell.odb),
with the flow's commands of the eco and final rules, on the build cache. Round 1 chose on 8
threads and routed on 14 (ECO_CORES).

Round 1
-------

The choice matched top-eco-2's in setup: 19 data-path LVT to SLVT swaps and 4 clock swaps in
hop[8]'s gated tree, which took the worst setup slack at SS from -13.2 to +5.4 ps. With the port
margin, 221 endpoints lay under their hold margin, against 76 in top-eco-2:

    ECO: 221 endpoints under the hold margin of 6 ps, 4 ps more from a data input port
    ECO after, corner slow: worst setup 5.4 ps, worst hold 6.2 ps
    ECO after, corner fast: worst setup 182.1 ps, worst hold 1.2 ps
    ECO: 19 setup swaps on data paths, 4 clock swaps, 222 hold buffers
    ECO: 131 slew buffers

Of the 222 BUFx2 hold buffers, 171 stand at the command entries of the sequencer, whose registers
take the cmd_* ports, 24 at hop registers, 12 at other sequencer registers, 9 at the pending
entries, 3 at the result FIFO and 3 at the AXI registers. Where a buffer took an endpoint's setup
slack under 40 ps (ECO_HOLD_SETUP_ROOM), the chain stopped: the command entries' empty flags stayed
between 2.7 and 5.4 ps, against their margin of 10.

The slew buffer of hop[7].b[30] went halfway along the net this time:

    ECO slew buffer 4: eco_slew17098 behind place3685/Y, 316.69 ps at u_spine.hop[7].b[30]$_DFF_P_/D

The making session legalized the 353 new buffers (the largest move 31.2 um), removed the wires of
707 nets and routed them into the untouched database. The detailed router took 57 minutes on 14
threads, beside the release build on 8 threads:

    [INFO DRT-0199]   Number of violations = 4108.    (first pass)
    [INFO DRT-0199]   Number of violations = 551.
    [INFO DRT-0199]   Number of violations = 476.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.

Round 2
-------

Round 2 timed round 1's routed result and made eight clock swaps, in the gated trees of the
pending and command entries and one delay buffer of clk:

    ECO before, corner fast: worst setup 187.5 ps, worst hold -0.2 ps
    ECO clock swap 1 (hold): clkbuf_3_3_0_u_sequencer.pending_entry\[2\].gated_clk BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_SL, u_sequencer.pending_entry[2].tag[2]$_DFF_P_/D -0.2 to 1.8 ps
    ECO clock swap 8 (hold): delaybuf_32_clk BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_SL, u_sequencer.command_entry[0].empty$_DFF_P_/D 5.8 to 6.7 ps
    ECO after, corner slow: worst setup 5.7 ps, worst hold 4.1 ps
    ECO after, corner fast: worst setup 186.8 ps, worst hold 2.5 ps

In all, the ECO added 353 buffers (222 BUFx2 for hold, 131 BUFx4f for slew) and swapped 31
cells: 19 on data paths, 4 in hop[8]'s clock tree for setup and 8 in the sequencer's trees and
clk's delay chain for hold. reg_clk was not touched.

The slew of hop[7].b[30]
------------------------

On the final database, with the final extraction at SS, the net is now split in two:

       Cap   Slew  Delay   Time   Description
      25.4  116.7   45.0  758.2 ^ place3685/Y (BUFx3_ASAP7_75t_L)
      13.5   53.0   97.5  855.7 ^ eco_slew17098/Y (BUFx4f_ASAP7_75t_L)
             63.8   13.0  868.7 ^ u_spine.hop[7].b[30]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)

No pin of the top exceeds 300 ps at SS in that session (report_check_types -max_slew).

The flow's final report
-----------------------

The flow's final report of this run read the constraints that the flow wrote at the tree, which
name the register that the port budgets count from as it was chosen then, on estimated wires:

    Worst setup slack 0.4 ps, worst hold slack 2.5 ps

That setup path runs from the port cmd_length[3] into u_sequencer.command_entry[1].empty, through
the flow's five hold buffers on the port and the ECO's buffer at the register. Its budget counts
from a clock arrival of 622.3 ps (late, at SS), where the ECO's timing, which reads the
constraints afresh, counts from the register nearest the mean on its own wires.
flow/scripts/top_final_report.tcl now reads the flow's constraints again after the extracted
parasitics, as sign-off reads its constraints after extraction (commit 8913f83). Run again on the
same database, in a scratch variant of the build, the report agrees with sign-off (signoff-top-8):

    Worst setup slack 5.7 ps, worst hold slack 2.5 ps

The ECO's own sessions read the constraints afresh before their extraction, so their register of
reference is chosen on the platform's estimate of the routed wires; here, as in top-eco-2, their
figures matched sign-off's to 0.1 ps, but nothing holds them to it.
