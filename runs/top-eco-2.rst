top-eco-2: hold and slew mended on the data paths of the routed top
=====================================================================

The routed top of top-route-3 (flow of commit 9d0a904) missed sign-off after the ECO of top-eco-1's
form, which swaps clock cells only (signoff-top-6): setup by 4.8 ps at SS, hold by 2.2 ps at FF and
the slew limit at three spine register inputs (335.4 ps against 320). That ECO had used all 30 of its
swaps, three of them in reg_clk's delay chain and root, and could not mend both kinds of miss at
hop[8], which takes u_tile_8's lane sum and drives its node adder.

The ECO stage now chooses its changes by cause (flow/scripts/top_eco.tcl) and makes them on the
untouched routed database (flow/scripts/top_eco_apply.tcl).

Choice
------

The choosing session read top-route-3's routed database (5_3_fillcell.odb), extracted it with the
flow's rules and read the parasitics for each corner. Before any change:

    ECO before, corner slow: worst setup -13.2 ps, worst hold -11.3 ps
    ECO before, corner fast: worst setup 182.1 ps, worst hold -8.8 ps

1. Twelve endpoints lay under the setup floor of 5 ps, all at node inputs of u_tile_7, u_tile_8,
   u_tile_10 and u_tile_15. Nineteen LVT to SLVT swaps on their data paths (the inverter before
   the pin, three of u_tile_15's hold buffers, four hop registers) raised eight of them over the
   floor. Four endpoints of u_tile_8 stayed at -3.4 to -10.0 ps, with no LVT cell left on their
   paths.
2. Those four are launched by hop[8], whose registers are clocked late against u_tile_8: the same
   skew that makes the lane sums of u_tile_8 miss hold into hop[8]. Four LVT to SLVT swaps in
   hop[8]'s gated clock tree, from the leaf buffer up to the clock gate, lifted the worst setup
   slack to 5.4 ps:

       ECO clock swap 1 (setup): clkbuf_4_13__f_u_spine.hop\[8\].gated_clk BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_SL, u_tile_8/node_b[54] -10.0 to -6.0 ps
       ECO clock swap 4 (setup): u_spine.hop\[8\].u_gate.gate ICGx2_ASAP7_75t_L to ICGx2_ASAP7_75t_SL, u_tile_8/node_b[54] 2.5 to 10.1 ps
       ECO after the clock's setup, corner slow: worst setup 5.4 ps, worst hold -11.3 ps
       ECO after the clock's setup, corner fast: worst setup 182.1 ps, worst hold -5.1 ps

3. 76 endpoints lay under the hold margin of 6 ps. Each had at least 40 ps of setup slack, so
   each took BUFx2 hold buffers in front of it, 77 in all: 22 at hop registers' lane-sum inputs
   beside the tiles, 37 in the sequencer's command and pending entries, two at the flag registers
   on reg_clk (whose miss of 11.3 ps at SS top-eco-1 had mended in reg_clk's root), and the rest
   at single registers. No clock swap was needed for hold. The estimate counts the new nets' pin
   loads only, and a net that loses a load to a buffer loses its extracted parasitics too, so its
   other loads time early: the estimate errs on the safe side for hold.

       ECO after, corner slow: worst setup 5.4 ps, worst hold 6.2 ps
       ECO after, corner fast: worst setup 182.1 ps, worst hold 1.2 ps

4. 131 nets had a slew over 260 ps at a load at SS: 97 lane sums, 19 lane-sum flags, three node
   sums and one valid from the tiles, and eleven nets of the top's own buffers on the lane sums.
   The tile's lane sum leaves the tile's south edge and reaches the hop register in the channel
   through about 35 fF of wire; the tile drives it with 300 ps of slew at its pin, and the wire
   adds 35 ps (u_tile_15/lane_sum[29] into u_spine.hop[14].b[29], 335.4 ps). A BUFx4f at the
   driver takes the wire.

The list holds 23 swaps and 208 buffers (objects/5_4_eco_changes.tcl).

Routing the changes
-------------------

The making session loads the routed database untouched, removes the fill cells, holds every placed
cell firm, makes the changes between the start and end of an incremental global route, legalizes
the new buffers alone (1 site kept free on each side, 11.4 um the largest move), removes the
detailed wires of the 416 nets at the new buffers, and runs the detailed router on the whole
database, which keeps every other net's wires.

Two runs stopped in the router's third pass over the die, on the same pin, which the database
gives an access point:

    [ERROR DRT-1231] Pin u_spine.element_port\[15\].data\[44\]$_DFF_P_/SE does not have access point

The first ran with the plain router (12 threads, 4,279 violations after the first pass, 526 after
the second), the second with a site kept free beside each new buffer, pin_access run first and the
router told to take the stored access points (-no_pin_access, 13 threads): 4,325, then 478 when it
stopped. No new buffer lies within 2 um of that flip-flop. Its SE pin is on net3832, a branch of
scan_en with 45 pins. The third run removed net3832's wires as well, so that the router routes it
afresh (ECO_REROUTE_NETS in flow/vru_top/config.mk), and finished in 43 minutes on 14 threads:

    [INFO DRT-0199]   Number of violations = 4372.    (first pass)
    [INFO DRT-0199]   Number of violations = 543.
    [INFO DRT-0199]   Number of violations = 473.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.

The router's first pass goes over every region of the die and reroutes within it, which is why it
takes 16 minutes and leaves thousands of violations even for 417 nets; the later passes go only
where violations remain.

Second round
------------

On the routed result of the first round (5_5_eco.odb) the flow's final report found setup +5.6 ps
at SS and hold -0.9 ps at FF, from u_sequencer.command_entry[0].tag[2] into
u_sequencer.pending_entry[2].tag[2] (-0.2 ps into pending_entry[0]). Neither endpoint was under
the margin before the first round. Their launch register's net lost a load to a hold buffer and
was routed again, shorter.

The second round (ECO_ROUND=2) times the routed result and may only swap masters, since nothing
that it changes is routed again. Its first form, with the hold margin of 6 ps, made 30 clock swaps,
most of them in the command entries' gated trees to lift endpoints that already lay between 4 and
6 ps. The final report then found setup -0.4 ps at SS, from the port cmd_length[3] into
u_sequencer.command_entry[1].empty: the swaps had clocked the entry earlier, and they had moved
the mean clock arrival from which the port budgets count, which the round's own timing reads once
at the start. The round's margin is therefore 2 ps (ECO_ROUND2_HOLD_MARGIN): it mends the misses
that the new routes made and leaves the rest at round 1's figures. It made five clock swaps, in the
gated trees of pending_entry[0] and [2] and one register leaf buffer of the sequencer:

    ECO clock swap 1 (hold): clkbuf_3_3_0_u_sequencer.pending_entry\[2\].gated_clk BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_SL, u_sequencer.pending_entry[2].tag[2]$_DFF_P_/D -0.9 to 1.1 ps
    ECO clock swap 4 (hold): register_leaf_buffer_0 BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_SL, u_sequencer.u_result_fifo.out_valid$_DFF_P_/D 1.3 to 3.1 ps
    ECO after, corner slow: worst setup 5.7 ps, worst hold 8.0 ps
    ECO after, corner fast: worst setup 187.8 ps, worst hold 2.3 ps

The flow's final report, with each corner's own parasitics, agrees:

    Worst setup slack 5.6 ps, worst hold slack 2.3 ps

In all, the ECO added 208 buffers (77 BUFx2 for hold, 131 BUFx4f for slew) and swapped 28 cells:
19 on data paths, four in hop[8]'s clock tree for setup and five in the sequencer's for hold. The
earlier form had needed 30 clock swaps, three of them in reg_clk's delay chain and root; this one
leaves reg_clk untouched.

Slew
----

The final report lists one slew over the design's 290 ps: 394.9 ps at u_spine.hop[7].b[30],
which was 316.7 ps before. That net runs from u_tile_10's node_sum[30] through two of the top's
BUFx3 to the hop register in the south strip, 128 um east and 65 um south. The ECO put its buffer
at the driver, the second BUFx3, where the buffer takes the same wire: 37.8 fF, 130 ps of wire
delay, rerouted. A wire that slow needs a repeater halfway, not a stronger driver. The other 130
nets, whose driver is a tile's output, came out under the limit.

Result and how it ran
---------------------

Sign-off of the final database is in runs/signoff-top-7.rst (timing met, the one slew open) and the
project's checks in runs/eco-checks-1.rst. The ECO's sessions ran by hand with the commands of the
eco and final targets of flow/vru_top/Makefile (commit 017530e), on top-route-3's databases in the
build cache, because that cache's clock-tree and global-route stamps are stale: the tree report's
script changed in 9d0a904 after those stages ran, so make would run them again. A later call of
the picture target did start that rerun, and it was stopped in global route; it had rewritten
4_cts.odb, and no later stage. The next full build starts from synthesis.
