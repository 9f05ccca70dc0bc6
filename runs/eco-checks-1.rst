eco-checks-1: the project's checks on the top after the data-path ECO
======================================================================

The project's own checks ran on the final databases of signoff-top-7 (the top of top-eco-2) and
signoff-tile-5, with the netlists and parasitics that those sign-off runs wrote, at commit
daff276 (checks/ unchanged since 3ad2630).

Flat timing
-----------

``make flat-timing`` times both levels flat: the top's netlist with the tile's netlist and SPEF at
each of the 16 instances, in four sessions of four at a time (about 12 minutes):

=======  ======  ==============  ===============  =======
Mode     Corner  Setup, ps       Hold, ps         Verdict
=======  ======  ==============  ===============  =======
func     SS      +3.3            +8.0             PASS
func     FF      +189.6          -0.3 at 2 pins   FAIL
shift    SS      +4,711.7        +8.0             PASS
shift    FF      +4,806.4        -0.3 at 2 pins   FAIL
=======  ======  ==============  ===============  =======

The setup miss of top-route-3 (-7.5 ps into u_tile_15's node adder) is closed. The hold miss at FF
is the port rst_n into u_sequencer.u_result_fifo.out_valid, through one hold buffer: -0.34 ps flat,
+3.1 ps through the tile's views in the ECO's own timing. The port's budget counts from the mean
clock arrival at the registers. The flat run takes that mean over every register, the tiles' among
them, and the tiles' registers are clocked 19 ps earlier than the top's, so the port's data comes
earlier in the flat run. Sign-off, which sees the tiles through their views, takes the mean over
the top's registers alone. The flat figure is the one that counts every register of the unit, so
the miss stays open in signoff/pending (row flat-timing).

The crossings between clk and reg_clk (crossings.tsv of the flat run) hold by 8.0 ps at SS and 19.1
ps at FF on flag_event[0] into the flag register, with reg_clk 21.3 ps later than clk at SS on that
pair and 26.3 ps earlier at FF. reg_clk's 38 registers are clocked within 2.1 ps of each other.

Tile view against flat
----------------------

``make view-correlation`` compares, pin by pin, each class of boundary path through the tile's
view with the flat run. The largest amount by which the view is kinder than flat, in ps:

============  ========  =======  ========  =======
Class         SS setup  SS hold  FF setup  FF hold
============  ========  =======  ========  =======
lane inputs   3.3       4.5      2.7       3.5
node inputs   3.3       2.7      2.8       1.8
lane sums     0.9       7.8      10.3      3.7
node sums     0.7       4.5      3.4       2.9
rst_n         3.1       2.3      2.5       0.6
scan_in       2.5       14.0     2.4       10.8
scan_out      3.6       2.7      3.0       2.1
============  ========  =======  ========  =======

The same three classes as in view-correlation-1 exceed the tolerance of 5 ps, and the check fails
on them: the lane sums' hold at SS (7.8 ps, u_tile_15/lane_sum[26]) and setup at FF (10.3 ps,
with 9.7 ns of slack in shift and 558 ps in func), and the scan inputs fed from the unit's ports,
where the two runs' port references differ.

Tile budgets
------------

``make tile-budgets`` fails as before: node_b arrives 323.4 ps after the tile's clock against its
budget of 100 ps, rst_n 267.0 ps, node_a 237.4 ps, and the sums are required up to 57.7 ps after
the tile's clock against 0.

Bench and scan on the final netlists
------------------------------------

``make bench-final`` ran the top bench on the final netlists of both levels (306,219 cells), six
runs, all passing: issue interval 24 cycles at 256 elements, latency 39, 40 for a length-0
command, and 9, 10 and 24 cycles at lengths 1, 17 and 255. ``make scan-shift-top`` shifted all 9
chains of the top (longest 3,156 flip-flops) with no mismatch, the chains that now pass through
the ECO's hold buffers at three scan inputs included.

Clock trees
-----------

The final report's tree report (6_top_clock_tree.rpt, clock arrivals at SS midway between early
and late) gives the top's 4,538 registers a mean of 573.0 ps and the tiles' registers, counted
with the tile's own 183.1 ps, 554.0 ps: the tiles are clocked 19 ps early. The 16 tiles range from
514.0 ps (u_tile_7) to 598.1 ps (u_tile_11). reg_clk's registers lie at 579.5 ps.

Hand-off set
------------

``make -j4 handoff`` wrote the 22 files of the set from these databases (manifest of commit
c5a235d, work tree clean), and ``make handoff-readback`` read them back: 16 sessions passed, among
them the top linked with the tile's netlist and with its Liberty view at each corner, every SPEF
annotating its netlist, and each LEF read into OpenROAD with its netlist. The top's GDS is
60,301,864 bytes (sha256 ab000768...), its netlist c32b05ef..., its SPEF 3d63a5de... at each
corner; the LEF and Liberty files equal the committed ones in views/.
