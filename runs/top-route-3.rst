top-route-3: the top routed against the corrected tile views
============================================================

The top was rebuilt from its synthesis with the tile's new timing views (view-correlation-1) and
the unchanged tile of signoff-tile-3, with the flow of commit 9d0a904: ``make top-final`` up to
global route (8 threads), then ``make -C flow/vru_top route eco final gds picture NUM_CORES=12``.
The first global route stage stopped after its repair, in the new clock tree report, whose session
lacked the sign-off SDC procedures. With them, the tree stage ran again and gave the same slack
figures, and the global route stage spent ten minutes in the report, which timed every sink anew
(the report of commit 9d0a904 times them once). Detailed routing took 1 hour 50 minutes with 12
threads, while CI ran beside it, and ended with 0 violations.

Clock tree and repair
---------------------

The corrected views ask for more hold at the tile inputs, by about 15 ps, than the old ones. The
repair after the tree took 436 hold buffers and the mend of the remaining misses 1,013 more (117 in
top-route-2):

::

    Register taps, round 2: target 587.8 ps, groups from -8.7 to +8.4 ps
    Delayed reg_clk by 21 buffers: clk 586.6 ps, reg_clk 582.6 ps
    [INFO RSZ-0032] Inserted 436 hold buffers.
    Hold mend, round 0: 500 endpoints under 12 ps, 500 buffers, worst hold now -10.9 ps
    Hold mend, round 3: 5 endpoints under 12 ps, 1 buffers, worst hold now 9.1 ps
    Worst setup slack 9.9 ps, worst hold slack 6.2 ps

Global route: no overflow, 377,118 um of wire, 93 hold buffers. Setup -21.3 ps and hold +1.9 ps
on the global route's parasitics.

ECO and final report
--------------------

The ECO stage times the routed top on extracted parasitics through the tile's views. Before it,
setup missed by 13.2 ps at SS and hold by 11.3 ps at SS and 8.8 ps at FF. It made its 30 allowed
LVT/SLVT swaps of clock cells and stopped short of the margin:

::

    ECO before, corner slow: worst setup -13.2 ps, worst hold -11.3 ps
    ECO before, corner fast: worst setup 182.1 ps, worst hold -8.8 ps
    ECO swap 1: clkbuf_2_1__f_reg_clk BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_SL, u_regs.flags[0]$_SDFF_PN0_/D -11.3 to -7.3 ps
    ECO swap 6: u_spine.hop\[8\].u_gate.gate ICGx2_ASAP7_75t_L to ICGx2_ASAP7_75t_SL, u_spine.hop[8].a[47]$_DFF_P_/D -5.6 to -2.9 ps
    ECO after, corner slow: worst setup -4.8 ps, worst hold 3.3 ps
    ECO after, corner fast: worst setup 181.4 ps, worst hold -2.2 ps

The final report, which now reads the extracted parasitics into each corner, gives the same: setup
-4.8 ps, hold -2.2 ps. The setup miss is the node input u_tile_15/node_a[60], the class of the flat
miss, which the corrected view now shows at the top as well; before the swaps it was on the paths
from hop[8] into u_tile_8, which the earlier hop[8] clock lifted from -13.2 ps. The hold misses are
on hop[8]'s a registers (a[47] -2.2 ps, a[61] -0.8 ps at FF), which take u_tile_8's lane sum. The
same registers both take the tile's sum and drive its node adder, so an earlier clock at hop[8]
helps the one and hurts the other. The swaps, which move only clocks, cannot close both: the hold
paths need delay in their data paths, which only a data-path ECO can add.

Clock arrivals by stage
-----------------------

The flow's clock report now gives the arrival of each clock at each group of sinks, midway between
early and late at SS, with each tile's registers counted as its clock pin plus the tile's mean
register latency of 183.1 ps (flow/scripts/top_clock_tree.tcl, reports 4_, 5_ and
6_top_clock_tree.rpt):

===========  ============  ============  ============
Mean (ps)    Clock tree    Global route  Extracted
===========  ============  ============  ============
top, clk     585.5         629.4         569.5
sequencer    584.6         658.1         586.3
hop          586.6         617.9         568.4
tiles        590.2         612.9         553.5
reg_clk      590.8         601.7         565.5
===========  ============  ============  ============

Global route puts every group about 60 ps later than extraction, but it sees the tiles against
the top's registers within a picosecond of the routed top (16.5 ps early against 16.0 ps). The
tree's estimate sees the tiles 4.7 ps late, so the balance made at the tree leaves them 16 ps early
once routed, and the hop registers, which both take the tiles' sums and drive their operands, are
squeezed from both sides. The platform's layer resistances, which placement and the tree use, lie
above the extraction rules' on the lower layers (M2 0.0462 against 0.0297, M3 0.0363 against
0.0313, M4 0.0203 against 0.0180, within 2% on M5 to M7), where the top's leaves run, while the
tiles' long branches run on M5 and M7. Two fixes follow and were not made in this run: calibrate
the top's layer resistances and capacitances to the extraction rules, and balance the tiles against
the top's registers again after global route, whose relative figure holds.

Routing only the touched nets
-----------------------------

The first ECO form of top-eco-1, hold buffers with an incremental route, failed because the
detailed router re-routed the whole top. To find why, the routed database of top-route-2
(5_3_fillcell.odb, untouched by extraction) was loaded in a session of its own, its fillers
removed, global_route -start_incremental and -end_incremental run around no change, and
detailed_route started with 3 threads. It kept the existing routes: its pin access took 14
minutes, and its first pass had reached 10% after 9.5 minutes with 0 violations, where the failed
ECO had 212,346 at a fifth of its first pass. The difference is the database: the failed ECO
routed the database in which extraction had already dropped the router's patches (the 16,713 M2
minimum-area markers of signoff-top-4), and the router took every net with a marker as unrouted.
A data-path ECO therefore has to choose its buffers in one session, on extracted parasitics, and
insert and route them in another that loads the untouched routed database, as the swap ECO
already does. The router still visits the whole die, so such an ECO costs about one first pass
of detailed routing. The stage was not written in this session; the test was stopped once the
first pass showed no violations.

Flat timing, view and budgets on the routed top
-----------------------------------------------

On the sign-off netlists and SPEF of signoff-tile-4 and signoff-top-6 (``make flat-timing``,
``make view-correlation``, ``make tile-budgets``):

===========  ==============================  ==============================  ==============
Session      Setup, flat (endpoints)         Hold, flat (endpoints)          Verdict
===========  ==============================  ==============================  ==============
func SS      -7.5 ps (6)                     +3.3 ps                         FAIL
func FF      +184.4 ps                       -3.5 ps (10)                    FAIL
shift SS     +4,711.7 ps                     +3.3 ps                         PASS
shift FF     +4,806.3 ps                     -3.5 ps (10)                    FAIL
===========  ==============================  ==============================  ==============

The worst setup path runs from u_spine.hop[15].a[60] into u_tile_15's node adder
(stage1_big_significand[2]), and the worst hold path from u_tile_8's lane.adder.out_sum[47] into
u_spine.hop[8].a[47]. Sign-off through the views gives -4.8 ps and -2.2 ps on the same paths, so
the view stays 2.7 ps (setup) and 1.3 ps (hold) kinder there, within the comparison's tolerance.
Pin by pin the views stay within 5 ps of the flat netlist on every class but the three of
view-correlation-1: the lane sums' hold at SS (8.0 ps at u_tile_15/lane_sum[26]), their setup at FF
(16.3 ps, at 564 ps of slack) and the scan inputs fed from the unit's ports (13.1 ps).

Clock arrivals in the flat run (late, SS): the top's registers 612.1 ps on average, the tiles'
between 563.2 (u_tile_7) and 638.3 ps (u_tile_11). Between the clocks, flag_event (clk) and FLAGS
(reg_clk) are clocked 10.3 ps apart at SS (hold +3.3 ps) and 28.7 ps apart at FF (hold +12.5 ps),
and ctrl_enable (reg_clk) and cmd_ready (clk) 12.0 ps apart (crossings.tsv of each session).

The tile's budgets are not met. Counted from the mean clock arrival at each tile's registers, the
node inputs arrive up to 322.4 ps late against 100 (u_tile_15/node_b[0]), rst_n 264.3, the lane inputs 192.4, lane_valid 506.2 against
400, and the hop registers ask the tile's sums to hold up to 103.5 ps after the tile's clock against
0. The scan inputs arrive about 5 ns after the tile's clock in shift, against 2 ns, because each
comes through a lockup latch that opens at the falling edge. The tile was closed against budgets
that a spine register's 90 ps of clock-to-output, the 5% derate on about 600 ps of clock and the
hold repair cannot meet together; the budgets are to be set from these figures and the tile closed
again.
