top-eco-1: hold mended on the routed top by threshold-voltage swaps
=====================================================================

The routed top of top-route-2 missed hold in sign-off (signoff-top-3) by 16.2 ps at SS on the
flag register and by 3.1 ps at FF on the hop register beside u_tile_8. Both came from clock
arrivals that moved between global and detailed routing: at SS the flag_event registers (clk) were
clocked at 511.5 ps and the flag register (reg_clk) at 615.4 ps, 104 ps later, against a data path
of 129 ps and 38 ps of inter-clock uncertainty:

    0.5115 ^ u_sequencer.flag_event[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    0.6409 v u_regs.flags[0]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
    0.6154 ^ u_regs.flags[0]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
   -0.0161   slack (VIOLATED)

Three ECO forms were tried on the routed database (flow/scripts/top_eco.tcl, the 'eco' target of
flow/vru_top/Makefile, between the route and the final stage):

1. A BUFx2 at each load pin under a hold margin of 5 ps (181 buffers in four rounds, 270 nets
   to route again), legalized alone, with global_route -start_incremental and -end_incremental
   and the touched nets' wires destroyed. The detailed router took the routed top as unrouted
   and routed every net again: 212,346 violations a fifth of the way through its first pass,
   against 1,253 at that point of the full route. Stopped; a full route of the top takes 86
   minutes.
2. LVT to SLVT swaps of the clock buffers on the capture clock's path, and SLVT to LVT on the
   launch clock's path, choosing on each round the swap that raised the worst hold slack most.
   It reached -3.4 ps (at FF, u_sequencer.command_entry[3].empty) after three swaps and stopped
   there, since no single swap on that one endpoint's clock paths raised the worst slack of the
   design by half a ps.
3. The same swaps taken endpoint by endpoint among the twenty worst, nearest the registers first,
   each kept if it raised that endpoint's hold slack by half a ps without lowering the design's
   worst hold slack or setting the worst setup slack under 5 ps. ASAP7's LVT and SLVT cells share
   their layout but for the threshold-voltage layer, so no wire changes.

The third form ran with 8 threads in 7 minutes (``make -C flow/vru_top eco final gds picture
NUM_CORES=8``, the flow of the commit that adds this record), on parasitics extracted
with the flow's rules and read for each corner:

    ECO before, corner slow: worst setup 7.1 ps, worst hold -16.1 ps
    ECO before, corner fast: worst setup 173.6 ps, worst hold -3.4 ps
    ECO swap 1: clkbuf_2_1__f_reg_clk BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_SL, u_regs.flags[0]$_SDFF_PN0_/D -16.1 to -12.1 ps
    ECO swap 2: clkbuf_0_reg_clk BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_SL, u_regs.flags[0]$_SDFF_PN0_/D -12.1 to -7.6 ps
    ECO swap 3: reg_clk_delay_03903 BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_SL, u_regs.flags[0]$_SDFF_PN0_/D -7.6 to -2.1 ps
    ECO swap 5: clkbuf_4_13__f_u_spine.hop\[8\].gated_clk BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_SL, u_spine.hop[8].a[47]$_DFF_P_/D -3.1 to -2.0 ps
    ECO swap 13: reg_clk_delay_13904 BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_SL, u_regs.flags[0]$_SDFF_PN0_/D -2.1 to 1.7 ps
    ECO swap 23: u_spine.hop\[8\].u_gate.gate ICGx2_ASAP7_75t_L to ICGx2_ASAP7_75t_SL, u_spine.hop[8].a[47]$_DFF_P_/D 0.1 to 2.8 ps
    ECO after, corner slow: worst setup 23.6 ps, worst hold 1.7 ps
    ECO after, corner fast: worst setup 173.6 ps, worst hold -0.8 ps
    ECO: 30 swaps

It used all 30 swaps that ECO_MAX_SWAPS allows: 20 clock buffers and clock gates of the spine's
hop registers and the sequencer's command and pending entries, the register taps of the
sequencer, and three buffers of reg_clk's delay chain with its root and one leaf. The earlier hop[8]
clock also lifted the worst setup slack, on the paths from hop[8] into u_tile_8, from 7.1 to 23.6
ps. One endpoint stayed at -0.8 ps at FF in the flow's timing, on a path whose clock cells no swap
helped by half a ps.

The first database of this form failed routing and LVS in sign-off (signoff-top-4): extraction had
dropped the detailed router's patches (16,713 Min_Area markers on M2 alone), and the session wrote
the database after it. The ECO session now writes only its list of swaps
(objects/5_4_eco_swaps.tcl), and flow/scripts/top_eco_apply.tcl applies the list to the untouched
routed database in a session of its own:

    ECO: applied 30 threshold-voltage swaps

The same 30 swaps came out again. The flow's final report on that database (one SPEF read for both
corners) gives setup +13.6 ps and hold -0.9 ps at FF on u_regs.flags[0]. Sign-off's own timing is
signoff-top-5.

Flat timing of both levels (``make flat-timing``, checks/flat_timing.py, with the final netlists and
the parasitics of the tile's sign-off run of top-route-2 and of signoff-top-5; the run on
signoff-top-4's parasitics gave the same figures):

    mode   corner  setup_slack_ns  setup_violations  hold_slack_ns  hold_violations
    func   SS      -0.0102         21                0.0017         0
    func   FF      0.1708          0                 -0.0051        12
    shift  SS      4.7124          0                 0.0017         0
    shift  FF      4.8030          0                 -0.0051        12

Before the ECO (on signoff-top-3's parasitics) the same check gave setup -27.7 ps at SS (30
endpoints) and hold -10.9 ps at FF (36 endpoints). What is left sits on the paths between
u_tile_8 and the hop registers beside it: setup from u_spine.hop[8].b[59] into the tile's node
adder (stage1_big_significand[9]), and hold from the tile's lane.adder.out_sum[47] to
u_spine.hop[8].a[47]. The tile's Liberty view times them about 8 ps better for hold and about 35
ps better for setup than the flat netlist, so sign-off, which reads the view, meets them; the ECO
judges the view too.
