eco-checks-2: the project's checks on the top of top-eco-3
===========================================================

``make -k -j2 checks TOP_SIGNOFF=build/signoff/vru_top-8`` ran the project's own checks on the
netlist and parasitics that signoff-top-8 wrote from the final database of top-eco-3, and on
signoff-tile-5's for the tile, at commit a43971a. signoff-top-8's folder was copied aside first,
because the next sign-off run (signoff-top-9) empties its own.

Under -j2 the view comparison ran before the flat run had written its pins and failed for that
reason ("pins.tsv is missing"), as did its fault target. Commit cabc997's Makefile makes both wait
for the runs that they read; the comparison, its fault target and the budget checks were then run
again on the finished runs (make -o view-pins -o flat-timing ...). The figures below are from those.

Flat timing
-----------

``make flat-timing`` times both levels flat, with the tile's netlist and SPEF at each of the 16
instances (about 15 minutes, four sessions at a time):

=======  ======  ==============  ===============  =======
Mode     Corner  Setup, ps       Hold, ps         Verdict
=======  ======  ==============  ===============  =======
func     SS      +3.4            +4.1             PASS
func     FF      +190.0          +2.5             PASS
shift    SS      +4,711.7        +4.1             PASS
shift    FF      +4,806.4        +2.5             PASS
=======  ======  ==============  ===============  =======

The hold miss of eco-checks-1 (rst_n into u_sequencer.u_result_fifo.out_valid, -0.3 ps at FF) is
closed by the ECO's margin for paths from data input ports (runs/top-eco-3.rst). The flat run's
mean clock arrival at FF is 402.3 ps over all 24,858 registers and 414.4 ps over the top's 4,458;
the tiles' registers range from 383.5 ps (u_tile_10) to 417.0 ps (u_tile_12).

The crossings between clk and reg_clk (crossings.tsv) hold by 4.1 ps at SS and 18.0 ps at FF, on
u_sequencer.flag_event[0] into u_regs.flags[0]; reg_clk is clocked 25.1 ps later than clk on that
pair at SS and 25.1 ps earlier at FF. reg_clk's 38 registers lie within 2.1 ps of each other.

Tile view against flat
----------------------

``make view-correlation``, the largest amount by which the view times a pin more kindly than the
flat run, in ps (func; shift is the same but for setup figures in the microseconds):

============  ========  =======  ========  =======
Class         SS setup  SS hold  FF setup  FF hold
============  ========  =======  ========  =======
lane inputs   3.2       4.5      2.7       3.5
node inputs   3.3       2.7      2.8       1.8
lane sums     1.0       7.8      10.3      3.7
node sums     0.7       4.5      3.1       3.0
rst_n         3.0       2.4      2.5       0.6
scan_in       2.4       11.9     2.4       9.4
scan_out      3.6       2.6      3.0       2.1
============  ========  =======  ========  =======

The check fails, as in eco-checks-1, on the same three classes over the 5 ps tolerance: the lane
sums' hold at SS (u_tile_15/lane_sum[26], which holds by 144.6 ps flat), their setup at FF
(u_tile_3/lane_sum_flags[1], 583.4 ps of slack flat) and the scan inputs' hold, which the unit's
scan_in ports feed, and whose port budgets count from different registers in the two runs. Its
fault target fails on a view made 20 ps kinder at u_tile_3/node_a[7], as it must.

Tile budgets
------------

``make tile-budgets`` fails as in eco-checks-1: node_b arrives 323.1 ps after the tile's clock
against its budget of 100 ps (u_tile_15/node_b[0]), rst_n 266.2 ps, node_a 237.0 ps, lane_valid
504.3 ps against 400, and the sums are required up to 109.6 ps after the tile's clock against 0
(u_tile_7/lane_sum[63], at SS; 66.8 ps at FF, u_tile_8/lane_sum[17]); in shift, scan_in arrives 5,070.3 ps after the tile's clock against 2,000.
Its fault target fails on a 0 ps node budget, as it must.

Bench and scan on the final netlists
------------------------------------

``make bench-final`` ran the top bench on the final netlists of both levels (27,388 top cells and
16 tiles of 17,436, 306,364 cells), six runs, all passing: issue interval 24 cycles at 256
elements, latency 39, 40 for a length-0 command, and 9, 10 and 24 cycles at lengths 1, 17 and 255.
Its fault target failed on a changed expected result, a missing vector file and an inverted tile
output. ``make scan-shift-top`` shifted all 9 chains of the top (longest 3,156 flip-flops) with no
mismatch. The layout checks passed on both levels (SLVT 0.76% of the top's cells, channels 7.25 um,
the M6 bands free, the pins on their sides), and each failed on its damaged input. The reset check
and its fault target behaved likewise.

Clock trees
-----------

The final report's tree report (6_top_clock_tree.rpt, arrivals at SS midway between early and
late) gives the top's 4,538 registers a mean of 571.5 ps and the tiles' registers, counted with the
tile's own 183.1 ps, 554.0 ps: the tiles are clocked 17.5 ps early. The 16 tiles range from 514.1
to 598.5 ps. reg_clk's registers lie at 579.5 ps.

The same report at each stage of the top's flow (4_, 5_ and 6_top_clock_tree.rpt; the clock-tree
stage's from the database that release-build-1 rebuilt with the same checksum, global route's from
top-route-3, whose DEF release-build-1 reproduced), mean arrivals at SS in ps, and each group's
offset from the top's registers:

==========================  ============  ============  ============
Group                       Clock tree    Global route  Final
==========================  ============  ============  ============
top's registers (4,538)     585.5         629.4         571.5
tiles (16)                  590.2, +4.7   612.9, -16.5  554.0, -17.5
sequencer (1,284)           584.6, -0.9   658.1, +28.7  590.3, +18.8
element ports (1,040)       594.2, +8.7   629.4, 0.0    564.4, -7.1
hop registers (2,112)       586.6, +1.1   617.9, -11.5  569.8, -1.7
reg_clk (38)                590.8, +5.3   601.7, -27.7  579.5, +8.0
==========================  ============  ============  ============

Global route puts every group about 58 ps later than the final extraction, and foresees the tiles'
offset to 1 ps, but not the sequencer's (10 ps too late), the hop registers' or reg_clk's. The
clock-tree stage, which balances the groups on placement estimates, sees the tiles 4.7 ps late,
where they end 17.5 ps early. The tiles would therefore be balanced best after global route; the
groups whose offsets global route misses by 10 ps and more (the sequencer in the west region, the
hop registers, reg_clk) need the estimate itself mended. Nothing was changed on this finding.

Hand-off set
------------

``make -j4 handoff`` copied the top's GDS, netlist and SPEF of signoff-top-9 into the set (the
other 16 files were unchanged) and wrote its manifest at commit d41f564, work tree clean. The
top's GDS is 60,373,076 bytes (sha256 4968a3be...), its netlist 67383971..., its SPEF 1a4d31d0...
at each corner; the top's Liberty files equal the committed ones in views/ (bcb107d3... at SS).
``make handoff-readback`` then read the set back: 16 sessions passed in 60 s, among them the top
linked with the tile's netlist and with its Liberty view at each corner, every SPEF annotating its
netlist, and each LEF read into OpenROAD with its netlist.
