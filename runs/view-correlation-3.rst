view-correlation-3: early pin capacitance in the view, one port reference in the comparison
===========================================================================================

This run builds the fixes of causes 1 and 3 of view-correlation-2 and measures them on build B1
(sign-off out folders vru_top-s12 and vru_tile-s12b). The tile's views were written again from
B1's routed tile database and SPEF, one openroad session per corner, by the scripts of commit
75c5096. The comparison ran with the checks of commit efee60b and the output shift corrected after
it.

Cause 1: one pin capacitance
----------------------------

flow/scripts/abstract_timing.tcl now writes the early and the late capacitance of each input's net,
clk included, into the tables beside the view. flow/liberty_tables.py puts them into each input pin
as ``rise_capacitance_range`` and ``fall_capacitance_range`` after the model's ``capacitance``,
which stays the late total, and stops where the two late values differ. The budget views take the
lines unchanged. Apart from these lines, the model, the tables and the latency of every corner are
byte for byte those of B1's views, and the budget views equal B1's apart from the ranges, so they
carry the same budget arcs::

   liberty_tables: wrote build/views/vru_tile_slow.lib, 345 pins with new arcs, 206 inputs with an early and a late capacitance
   budget_tables: latency 179.9 ps, period 889 ps; entries set by a budget: earliest 7616, hold 6400, latest 7262, setup 6400
       pin("clk") {
         capacitance : 8.5814;
         rise_capacitance_range(7.3159, 8.5814);

The clk pin is 8.21 to 9.50 fF at FF. The figures equal those of the hand-edited views of
view-correlation-2 to 0.0001 fF.

Cause 3: port delays from different registers
---------------------------------------------

The constraints stay as they are. flat_timing.tcl writes in each session's summary the register
from which the constraints count each clock's port delays, with its early and late clock arrival.
A run through the views with ``--reference`` moves each of its port delays by the difference to
the flat run's reference: a ``-max`` delay by the difference of the late arrivals and a ``-min``
delay by that of the early ones, at inputs and outputs alike. A first version moved an output's
``-max`` delay by the early difference and its ``-min`` by the late one, as if the reference were
the capturing clock. It left the outputs on clk 6.0 ps harsher than flat at SS and 3.2 ps at FF in
both checks (res_valid, cmd_ready, elem_ready and scan_out[0] among them), which is the difference
between the late and the early shift, so OpenSTA takes the reference's late arrival for a ``-max``
output delay too. Each delay is set again without ``-add_delay``, because with it OpenSTA keeps the
larger of the old and the new value (a first try left 1,322 of the 2,644 delays unmoved, and the
session failed on it), and the sign-off SDC library refuses to unset an input delay that has a
reference pin. The session writes the delays as the timer holds them
(shifted.sdc) and fails where one is not as moved. ``make view-pins-aligned`` makes this run and
``make view-correlation`` compares with it. ``make view-pins`` keeps the top's own references,
because tile-budgets measures the top as its flow times it. view_correlation.py lists both
references and the shift, and fails on a run through the views that did not take them::

   func_SS clk: flat run's reference u_tile_10/node.adder.stage1_big_significand[51]$_DFF_P_/CLK, early 591.51 ps, late 678.94 ps
   func_SS clk: views' own reference u_spine.element_port[8].data[36]$_DFF_P_/CLK, early 581.23 ps, late 662.63 ps
   func_SS clk: port delays through the views moved by +10.28 ps early, +16.31 ps late
   func_FF clk: port delays through the views moved by +4.50 ps early, +7.65 ps late

reg_clk's reference is u_regs.write_high[0] in both runs, and its shift is 0. The views' own
reference of clk changed with the new views (u_spine.element_port[8].data[34] before at SS).

Results
-------

Flat timing (``checks/flat_timing.py`` as in ``make flat-timing``, 2 sessions at a time) passed in
all four sessions in 289 to 314 s each, and its pins.tsv equal view-correlation-2's. The runs
through the views took 25 to 39 s a session.

Largest amount, in ps, by which the view times a pin more kindly than the flat netlist, over all 16
tiles, func and shift. "Before" is B1's views with each run's own references (view-correlation-2),
"after" the new views with the flat run's references.

===========  ======  =====  ======  =====  ======  =====  ======  =====
Class        SS setup       SS hold        FF setup       FF hold
-----------  -------------  -------------  -------------  -------------
(view)       before  after  before  after  before  after  before  after
===========  ======  =====  ======  =====  ======  =====  ======  =====
lane inputs  3.2     0.9    5.1     2.1    1.7     0.6    3.0     1.5
node inputs  3.2     0.9    3.5     1.1    1.8     0.7    1.5     0.9
lane sums    3.5     3.5    7.4     5.2    15.0    15.0   2.3     1.3
node sums    0.4     0.4    5.6     3.3    3.7     3.7    2.7     1.6
rst_n        2.9     0.6    1.0     0.1    1.8     0.8    0.1     -0.1
scan_in      19.8    1.4    3.4     0.0    9.4     0.7    1.9     0.4
scan_out     2.5     0.5    2.2     -0.1   1.6     0.5    0.3     -0.7
===========  ======  =====  ======  =====  ======  =====  ======  =====

Each fix alone: the new views with each run's own references give exactly the "early C" columns
of view-correlation-2 (scan_in 17.7 ps at SS setup), and B1's views with the flat run's
references bring scan_in to 3.6 ps at SS setup and 1.8 ps at FF setup and leave the other classes
as they were.

The most pessimistic pin, where the view is harsher than flat, was u_tile_14/scan_in[0] in func at
SS hold, 11.0 ps (96.3 against 107.3 ps). It is now u_tile_7/lane_sum[33] in func at FF hold,
11.6 ps (121.8 against 133.4 ps), a lane sum.

The top's worst slacks through the views now match the flat run's: +1.2 ps setup and +12.0 ps hold
at SS and +161.2 ps setup at FF in both, and +5.9 ps hold at FF against +5.6 ps flat. With the
top's own references the setup at SS stays +17.5 ps. The slack at each of the top's 1,295 ports
(clocks left out) was also compared in func, in a copy of the flat timing script that lists them:

=========  =============================  =============================
Check      Own references, view - flat    Flat references, view - flat
=========  =============================  =============================
SS setup   -16.3 to +17.6 ps              0.0 to +1.3 ps
SS hold    -11.5 to +10.3 ps              -1.2 to 0.0 ps
FF setup   -7.7 to +8.4 ps                0.0 to +0.7 ps
FF hold    -5.3 to +4.5 ps                -0.8 to 0.0 ps
=========  =============================  =============================

The largest remainders are at scan_in ports, which drive tile pins.

Only the lane sums stay beyond the tolerance, which is cause 2 (their output buffers sit away from
their pins), and ``make view-correlation`` fails on them::

   FAIL func_SS lane sums hold: the view is 5.2 ps kinder than flat at u_tile_15/lane_sum[31]
   FAIL func_FF lane sums setup: the view is 15.0 ps kinder than flat at u_tile_9/lane_sum_flags[1]

At SS hold one of 1,080 pins is beyond 5 ps (107 before), at FF setup 313 of 1,080 as before.

Other checks
------------

``make view-correlation-fault`` failed on both bad inputs, as it must: the node input raised by
20 ps (20.6 ps kinder) and the run with the top's own references. ``make tile-budgets`` runs on the
new views and fails, as on B1 (tile-budgets-2), on the same three pins, each 0.8 to 0.9 ps further
out (u_tile_0/node_sum[11] early by 8.9 ps), and on a fourth, u_tile_14/node_b[39] late by 0.7 ps.
The clock at a tile's pin, midway between early and late, from which the budgets count, now
arrives 0.8 to 0.9 ps sooner (445.9 to 445.0 ps at u_tile_0), because its early arrival sees the
lighter pin, while the data arrivals are unchanged. ``make tile-budgets-fault`` failed on its
tightened budget, as it must.

Not run
-------

The fix of cause 2 needs a new tile build and was not made. The typical view was written but not
compared, since flat timing runs at SS and FF only. The top's views were not written again over the
new tile views, and the committed views in views/ were not renewed, so they lack the ranges until
the next build writes them. The port comparison above ran in func only, with a copy of the script
that is not committed. The top's own sign-off still counts its port delays from the top-only
reference, as the constraints set it.
