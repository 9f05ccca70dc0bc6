tile-clock-1: a clock tree of the tiles' own at the top
=======================================================

The tiles' clock pins hang on the tree builder's tree together with the clock gates, and lie 72 ps
apart at the clock tree stage and 84 ps apart on the routed top, 17.5 ps before the top's registers
on average (runs/clock-diagnosis-1.rst). This run gave the tiles a tree of their own and took it
through routing. In its first form the tiles drifted apart again once routed; with repeaters
along its spans (T4) they stayed within 16.9 ps but came 15 ps after the top's registers, and the
ECO's hold buffers grew. The flow was set back (commit e8a9cc2), so the release flow is unchanged.
The attempt is recorded for the next one.

Method
------

flow/scripts/top_tile_clock.tcl (commit 5bcf7e8) moves the tiles' clock pins off the clock net
before the tree builder runs, so that it builds the tree of the top's clock gates and registers
alone. After it, each row of eight tile clock pins, which stand on one line at the column pitch,
gets an H-tree of BUFx24 buffers 1.8 um beyond the tile edge: a buffer at the row's centre, buffers
at the centres of its halves and of its quarters, and each quarter's buffer drives two tile pins.
The two rows hang on one buffer in the column channel halfway between them. Both trees start where
the clock port's single-load buffers end, each behind a chain of delay buffers, and the chains were
sized until the tiles' mean register arrival (clock pin plus 183.1 ps) met the top registers' mean
at SS on placement estimates. The register taps (flow/scripts/top_register_taps.tcl) skip the
tiles' tree, and the lockup latches after a tile take its clock net through a leaf beside its pin.

The runs started from the placement of a rebuild of commit 859c13f in an empty cache, whose figures
equal release-build-3's (the reference below). Each ran the top's stages with the Makefile's
recipes and thread counts in a flow variant of its own. T2 is the commit's version, which
``make -j2 -k signoff CORES=8`` at 5bcf7e8 also ran in place, with the same figures, up to the
ECO's detailed route, where it was stopped. T1 and T3 were intermediate versions of the script
that were not committed: T1 placed the latches' leaves beside the latches and sized only the last
stage of the chain that changed last; T3 is T2 with a non-default rule of double width and
spacing on the tiles' tree from global route on; T4 is T2 with a repeater at most 35 um apart
along every span of the tree (three on each half of a row, one on each quarter), run through
detailed route and the ECO's first step, which extracts the routed top and chooses its changes.
T4's script is flow/diagnostics/top_tile_clock.tcl.

Tiles against the top's registers
---------------------------------

Mean arrivals at SS in ps, midway between early and late, from the flow's clock tree report
(flow/scripts/top_clock_tree.tcl) at each stage; routed figures from the extraction of the final
report (reference, T1) or of the ECO's first step (T2):

===========  =================================  =================================  =================================
Run          Clock tree: tiles' range,          Global route                       Routed
             offset of their mean
===========  =================================  =================================  =================================
reference    553.6 to 625.8, +4.7               564.4 to 655.4, -16.5              514.1 to 598.5, -17.5
T1           559.5 to 570.1, -8.2               551.5 to 579.9, -34.6              500.9 to 562.7, -10.0
T2           556.1 to 558.1, -0.5               572.7 to 594.2, -9.1               533.9 to 575.6, +23.3
T4           615.5 to 619.0, -0.1               641.5 to 644.2, -8.5               597.0 to 613.9, +14.9
===========  =================================  =================================  =================================

The tiles' own tree brings them within 2 ps of each other at the clock tree stage, but neither
global route nor placement foresees the routed tree: T1 moved from -8.2 ps to -34.6 and back to
-10.0 ps, and T2 from -0.5 ps to -9.1 and then to +23.3 ps, with the spread growing to 41.7 ps in T2
and 61.8 ps in T1. Global route did foresee the reference tree's offset to 1 ps, but not this one.

The cause is in the wires. The tree's spans run 34 to 137 um from buffer to buffer, so the wire is
a large share of each branch's delay, and the routers gave equal spans different layers. In T1's
routed tree (its final database) the south row's root net has 137.9 um of M6, 94.0 um of M4 and
42.9 um of M2, one of its halves 63.8 um of M2 and 73.6 um of M4 and the other 68.2 um of M4 and
68.7 um of M6, while the north row's root net runs 271 um on M4 in the narrow north strip. The
extraction rules' resistances of M2, M4 and M6 stand about 2.6 : 1.6 : 1 (clock-diagnosis-1), while
the clock tree stage estimates every clock wire on M5 and global route uses the platform's layer
values. In T2 the north row's tiles came
551.7 to 575.6 ps, up to 44 ps after the top's registers, and the south row's 533.9 to 548.8 ps.

The wire's share also makes the tree scale differently from the top's cell-dominated tree between
corners. At FF (tiles counted with the fast view's 115.4 ps) T2's tiles came 25.5 ps after the
top's registers on average, and 41.5 ps at worst.

What it did to timing
---------------------

The top's own groups came closer together without the tiles on their tree: at global route the
reference had the sequencer 28.7 ps after the top's mean and the hop registers 11.5 ps before it,
T1 had the sequencer, the element port and hop registers and the reset copies within 4.6 ps of it.
Global route's setup improved from -21.3 ps (reference) to +4.4 ps (T2).

Hold did not survive routing. In T2, on extracted parasitics, 1,254 endpoints held by less than the
ECO's margin, 1,134 of them at the inputs of the eight north-row tiles, and hold was -30.7 ps at FF
and -24.7 ps at SS.
The ECO chose 2,804 hold buffers and still left -13.5 ps at FF; the run was stopped in the ECO's
detailed route. Those buffers stand on the tile inputs whose arrival the tile budgets limit, so the
budgets would have moved the wrong way.

Before any ECO, T1's routed top (its final report without the ECO) showed what the tree can give
the budgets: node_b arrived at most 208.1 ps after the tile's clock (reference, after the ECO:
323.1 ps), rst_n 187.9 ps (266.2), lane_valid 472.3 ps (504.3), and the lane sums were required
93.5 ps after it at SS (109.6) and 55.5 ps at FF (66.8). These are not like for like, since the
ECO's hold buffers come on top.

Tried and dropped
-----------------

- Balancing the tiles again after global route, on T2: the chains were changed by what placement
  estimates predicted for the offset that global route measured, and went from -9.1 ps to +10.6 ps.
  With the routed offset as far from global route's as it was, no version of this step was kept.
- T3's non-default rule stopped global route with GRT-0183 (heap underflow during 3D maze routing,
  net2948), as the sign-off tool's notes on closing report for such rules on clock nets.

Repeaters (T4)
--------------

With repeaters the tiles stayed 2.7 ps apart at global route and 16.9 ps apart once routed (north
row 605.2 to 613.9 ps, south row 597.0 to 602.5 ps at SS), and the tree now scales with the top's
between corners: the routed tiles came 14.9 ps after the top's registers at SS and 15.1 ps after
them at FF. The offset is still not foreseen (-0.1 ps at the clock tree stage, -8.5 ps at global
route, +14.9 ps routed), and it cost hold at the tiles' inputs: the ECO found 737 endpoints under
its margin and hold at -13.3 ps at FF and -30.5 ps at SS, chose 1,046 hold buffers (against 222 in
top-eco-3's ECO, which release-build-3 repeated) and left -2.9 ps at FF for its clock swaps to
mend. The repeaters raised the insertion delay: the top's
registers came at 589.8 ps on the routed top against 571.5 ps in the reference. T4 was not taken
further and is not in the flow.

Next
----

T4's tree, with the tiles aimed some 15 ps before the top's registers at the clock tree stage, as
the routed offset of T4 suggests, then a full build through the ECO and sign-off, with the budgets
and the view correlation measured on it.
