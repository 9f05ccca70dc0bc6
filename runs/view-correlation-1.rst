view-correlation-1: the tile's timing view against the flat netlist
====================================================================

The top of signoff-top-5 passed sign-off through the tile's Liberty views, while the flat timing of
both levels missed setup by 10.2 ps at SS and hold by 5.1 ps at FF on the paths between u_tile_8
and its hop registers. This run compares the view with the flat netlist at every tile pin on that
same routed top (the sign-off netlists and SPEF of signoff-tile-3 and signoff-top-5), finds the
causes, and fixes the view's generation (commit 436463d, views rebuilt from the unchanged tile
database).

Causes
------

The slack at each of the 5,520 tile pins was written by ``flat_timing.py --pins`` in the flat run
and in a run that times the tiles through their views, in func and shift at SS and FF. A pin's
slack in OpenSTA leaves out the credit for clock reconvergence, which only a whole path gets, so
both runs list their pins with that credit turned off. Four causes were found, each measured on the
tile alone (the tile's final database and SPEF, SS cells, flow constraints without drivers):

1. write_timing_model leaves the 5% derates out of its arcs. The setup constraint of node_b[59]
   falling was 484.97 ps in the view, which is the nominal value (data 631.5 ps, clock 169.9 ps,
   setup 23.4 ps). With the derates it is 525.0 ps. The first-stage paths of the adders are about
   650 ps long, so every check arc of the view was about 40 ps kind for setup and 15 ps for hold.
2. The view's arcs were scalars at a slew of 0. The top drives the tile's clock pins with slews of
   up to 154 ps (u_tile_9 at SS) and its data pins with up to 146 ps. A clock slew of 60 ps moves
   the setup constraint of node_b[59] by 13 ps and its hold constraint by 14 ps.
3. One Liberty arc holds one delay, and the latest and the earliest path from clk to an output
   differ by 11 to 30 ps without any derate, because the kit's cells have smaller pin
   capacitances for the earliest (clkbuf_0_clk drives 5.65 fF late and 4.42 fF early).
4. The model gave each output a capacitance equal to the tile's own wire to the port (3.30 fF on
   lane_sum[47]), which the top's timer added to the load that indexes the arcs, although the
   arcs already hold that wire. Its output slews, indexed by the load outside, left that wire out
   (178.7 ps into 24.4 fF at u_tile_11's lane_sum[39], against 204.3 ps in the flat netlist), so
   the top's wire beyond was timed 36 ps too fast.

Fix
---

flow/scripts/abstract_timing.tcl times the tile again from each port after writing the model, with
the flow's derates, no uncertainty, budget or exception, each input at data slews of 5, 40, 100 and
200 ps and the clock at 10, 50, 100 and 180 ps, and each output at those clock slews and seven
loads from 1.44 to 92.16 fF, re-reading the SPEF after each load (OpenSTA times a load that is set
after the parasitics wrongly until they are read again). flow/liberty_tables.py writes the results
into the model: two-dimensional setup and hold tables, two clock-to-output arcs per output (the
latest and the earliest, conditioned on clk's level after the edge, which OpenSTA both keeps) with
the port's slew, and an output capacitance of 0. The test of two conditional arcs in OpenSTA took
200 ps for setup and 100 ps for hold from arcs of those values; without conditions the later arc
replaces the earlier. Liberty's ocv_derate groups, tried on the same test cell, are ignored by
OpenSTA.

Before and after
----------------

Largest amount, in ps, by which the view times a pin more kindly than the flat netlist, over all
16 tiles, in func (shift gives the same figures, since its clocks only stretch the period):

=============  ======  ======  ======  ======  ======  ======  ======  ======
Class          SS setup         SS hold          FF setup         FF hold
-------------  --------------  --------------  --------------  --------------
(view)         before  after   before  after   before  after   before  after
=============  ======  ======  ======  ======  ======  ======  ======  ======
lane inputs    38.6    2.7     41.7    4.7     25.7    2.4     22.1    3.4
node inputs    37.9    2.7     37.9    2.8     21.3    2.5     20.5    1.8
lane sums      45.4    3.4     18.6    8.0     43.3    17.8    10.8    2.6
node sums      28.3    1.0     8.1     4.7     16.2    3.5     4.4     2.6
rst_n          35.2    2.9     36.5    2.3     19.7    2.2     21.1    0.6
scan_in        24.9    2.4     39.0    12.3    13.8    2.3     24.1    8.8
scan_out       29.1    3.8     9.9     2.2     15.9    3.2     5.8     1.9
=============  ======  ======  ======  ======  ======  ======  ======  ======

scan_en is held still in func and in shift, and neither run times a path through it. The worst
setup slack of the node inputs, the class of the flat miss, is now -24.5 ps through the views and
-26.3 ps flat (both without the reconvergence credit), where the old views gave +5.9 ps.

The tolerance of ``make view-correlation`` is 5 ps. The view lumps the tile's wire behind each
pin into one capacitance, and its tables interpolate linearly between slews 35 to 100 ps apart.
On this top these leave up to 4.7 ps on most classes. Three exceed it:

- The scan inputs' hold (12.3 ps at SS at u_tile_15/scan_in[1], 8.8 ps at FF). The first tile of
  each chain takes its scan input from the unit's scan_in port, and a port's delay counts from the
  mean clock arrival at the registers. In the flat run that mean takes in the tiles' registers, and
  through the views only the top's, so the two runs launch from port references 11.8 ps apart at SS
  (scan_in[3] at 511.8 ps flat and 523.6 ps through the views). The view is not the cause here,
  and the comparison has no way yet to set one reference for both runs.
- The lane sums' hold at SS, 8.0 ps at u_tile_15/lane_sum[26], and their setup at FF, 17.8 ps at
  u_tile_9/lane_sum_flags[1], where the slack is 558 ps. Their cause was not found in this session.

These stay open, and ``make view-correlation`` fails on them.

What ran and what did not
-------------------------

The comparison ran on the routed top of signoff-top-5, which was built and repaired against the
old views. The new top that was routed against the new views is recorded in top-route-3. No
comparison was made at TT, since flat timing runs at SS and FF only. The flat runs took about 700 s
a session on one thread; the runs through the views about 60 s.
