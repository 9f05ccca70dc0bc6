closure-build-2: a rebuild of closure-build-1, and an ECO that answers its two misses
=====================================================================================

Two builds from an empty cache. Build rb is a clean clone of commit 29c5eb9 (the flow and the
committed views of closure-build-1), with build/ linked to an empty folder, under

::

    make -j2 -k signoff CORES=8

Build rb2 takes rb's routed top (5_3_fillcell.odb) and the rest of its cache, copied with the
stamps' checkout path changed, into a clone of commit a9a254a, and runs the ECO stage and the
stages after it (make top-handoff-views, then the top's sign-off and checks). The ECO of a9a254a
answers closure-build-1's two misses: the port paths that flat timing failed, and the tile pins
that the tile budgets' check failed.

Build rb: the tile repeats, the top does not
--------------------------------------------

The tile rebuilt to the byte: its views equal the committed ones, and its sign-off gave SIGNOFF
PASS with 29 checks in the same make run. The top's stages did not repeat exactly:

=========================  =======================  =======================
Top figure                 closure-build-1          rb
=========================  =======================  =======================
global route, after repair -16.8 ps / -13.2 ps      -16.8 ps / -13.2 ps
global route wire          394,446 um               394,439 um
detailed route             1 marker                 1 marker, after 30 iterations
ECO round 1, before it     -9.4 ps SS / -11.8 FF    -10.1 ps SS / -12.1 FF
ECO round 1, chosen        330 and 8 swaps, 196     346 and 9 swaps, 233 hold
                           hold and 128 slew        and 126 slew buffers
                           buffers
=========================  =======================  =======================

So the top's flow is not reproducible to the byte at the pinned thread counts; where it first
parts from closure-build-1 was not found. Sign-off's rebuilt check holds Liberty figures to 1%, so
a clean run of one commit may still pass it, but that was not shown: rb's make was stopped during
its ECO, when a process pattern meant for build rb2 matched it, and rb was not run further, to
leave the machine to rb2.

The ECO of commit a9a254a
-------------------------

Three changes, each against a cause that closure-build-1 or this build's routed database showed.

1. Port reference (flow/scripts/top_eco.tcl). The port budgets count from the register nearest
   the mean clock arrival. Through the tile's views that mean holds the top's registers only; in
   the netlist of both levels it holds the tiles' 20,336 registers too. The ECO now places the
   reference as the flat netlist would (each tile's registers at its clock pin plus the view's
   mean register latency) and gives setup paths from the data inputs of clk that shift as more
   floor, at least ECO_PORT_SETUP_MARGIN = 17 ps (closure-build-1's res_ready path had +14.0 ps
   through the views and -2.5 ps flat). On rb's routed database the estimate read +5.5 ps at SS
   and +2.5 ps at FF, under the 12.6 ps that flat timing moved the reference in closure-build-1,
   since a view's mean latency is taken at a 40 ps clock slew; the 17 ps floor therefore governs.
2. Larger drives. The paths that flat timing failed end at the result FIFO's clock-gate enables,
   and their cells were all SLVT, so the swaps had nothing to give (rb, round 1: storage[2]'s
   enable stayed at +2.2 ps through the views). The ICG's clock arrives 494 ps at SS against the
   reference's 677 ps, and res_ready has a 400 ps budget. The ECO now tries the next larger drive
   of each data-path cell of the same function and threshold voltage; the cell is placed again
   in the apply session. On rb's routed database, 16 larger drives took storage[2]'s enable from
   +2.2 to +20.2 ps and storage[6]'s from +4.8 to +25.9 ps (input1225 BUFx2 to BUFx6f, place2956
   BUFx4f to BUFx12f, _12415_ NOR2x1 to NOR2x1p5).
3. Tile budgets (flow/scripts/top_eco_budgets.tcl). The check takes a pin's earliest arrival
   against the tile's clock midway between early and late, with no credit for the clock path that
   launch and capture share, which the ECO's hold slack has. The ECO now measures each tile pin as
   the check does, at each corner, and puts hold buffers in front of an input, or of the load
   that holds an output longest, until the pin has ECO_BUDGET_MARGIN = 3 ps, where the pin's
   setup slack has ECO_BUDGET_SETUP_ROOM = 25 ps.

Build rb2
---------

=========================  ==========================================================
Stage                      Figure
=========================  ==========================================================
ECO round 1, before        -10.1 ps setup at SS, -12.1 ps hold at FF (as rb)
ECO round 1, chosen        348 setup swaps, 16 larger drives, 5 clock swaps, 240 hold
                           buffers, 166 budget buffers (163 at tile 13, 47 at tile 9's
                           lane_data), 126 slew buffers
ECO round 1, route         0 violations, 31 minutes
ECO round 2, before        -22.3 ps setup at SS (u_tile_15/node_b[48]), -5.6 ps hold
                           at FF (budget views)
ECO round 2, chosen        49 setup swaps, 4 larger drives, 5 clock swaps on hop[15]'s
                           tree, 12 hold buffers, 46 budget buffers, 21 slew buffers
ECO round 2, route         0 violations, 30 minutes
final report               setup -43.8 ps at SS, hold -1.5 ps at FF (scan-enable pins
                           of hop[9], flow constraints)
top sign-off               SIGNOFF FAIL: slack (func SS -43.8 ps, 2 endpoints) and
                           rebuilt (views not renewed); 28 other checks passed
=========================  ==========================================================

The setup miss
--------------

Both failing endpoints are the scalar's path into hop 15, from
u_sequencer.pending_read_pointer[1] to u_spine.hop[15].b[16] and b[22]. Round 2 chose its slew
buffers after its setup steps and judged none of them for setup. On the read pointer's net it put
eco_slew17839 at the driver and eco_slew17837 in front of 16 loads, in series: 62.9 ps and
124.6 ps at SS in the final report. The same round's clock swaps on hop 15's tree (for
u_tile_15/node_b[48], launched there) had moved hop 15's capture earlier, to 604 ps against the
launch's 683 ps. The final report's path:

::

    683.2  u_sequencer.pending_read_pointer[1]$_SDFF_PN0_/CLK (SDFHx3_ASAP7_75t_L)
    833.1  .../QN, 26 loads, 200.7 ps slew
    963.9  eco_slew17839/Y (BUFx4f), 10 loads
   1088.6  eco_slew17837/Y (BUFx4f), 16 loads
   1368.2  _10816_/Y (AO21x1), 190.4 ps slew
   1500.5  eco_hold17344/Y (BUFx2, round 1's hold buffers, two)
   1517.7  u_spine.hop[15].b[16]$_DFF_P_/D; required 1473.9; slack -43.8

The fix, in commit 89697da and not yet built through routing: a net gets slew buffers only where
the setup slack through its driver has ECO_SLEW_SETUP_ROOM = 150 ps. The slack after the buffers
cannot be judged in the choosing session, whose new nets, and the net that lost its loads, have no
parasitics: a first form that undid buffers by that slack read the read pointer's paths at +45.6
ps before and +152.0 ps after, and kept them. Round 2's choice, run again on rb2's round-1
database with the fix, left that one net at 269.3 ps (sign-off's limit is 320 ps) and kept 18 of
the 21 slew buffers; its other choices were the same (49 setup swaps, 4 larger drives, 5 clock
swaps, 12 hold buffers, 46 budget buffers). Round 2's clock swaps on hop 15's tree, which moved its
capture earlier for the paths into it, are kept, since the design's worst setup slack did not
fall when they were made.

Checks on rb2
-------------

Run on rb2's sign-off folder (make flat-timing, then make -o flat-timing view-correlation
tile-budgets):

======================  ==================================================================
Check                   rb2
======================  ==================================================================
flat timing             FAIL at func SS only: -43.8 ps, the same 2 endpoints as sign-off.
                        The result FIFO's clock-gate enables from res_ready, which failed
                        closure-build-1 by 2.5 ps, are no longer among the failures.
                        func FF +165.6 / +2.3 ps, shift SS +4,735 / +10.0 ps, shift FF
                        +4,831 / +2.3 ps (setup / hold), all PASS
port reference          flat u_tile_1/lane.adder.out_sum[13], 15.7 ps later (late) at SS
                        and 7.1 ps at FF than the views' own
view correlation        PASS, every class within 3.0 ps (node sums' hold at SS)
tile budgets            PASS in func and shift at SS and FF. Worst margins: u_tile_1/
                        node_b[52] late 0.0 ps at SS, u_tile_4/lane_sum[0] early 0.1 ps
                        at SS, u_tile_13/node_b[48] early 2.4 ps at FF (the ECO's own
                        measure read 1.8 ps there before the round-2 route)
sign-off, other         hold +2.3 ps at FF; electrical, DRC (183 of 912 windows), LVS,
                        IR and goals passed; record failed on setup and on wire length
                        (369,510 um against the recorded 361,715 um, 2.2%)
======================  ==================================================================

Clocks: global route against the routed top
-------------------------------------------

Mean arrival at SS, ps, midway between early and late (5_top_clock_tree.rpt at global route, as
in rb, and 6_top_clock_tree.rpt of rb2's final database; tiles with their 179.8 ps inside):

===========  ============  ==========  ==========
Group        global route  routed      difference
===========  ============  ==========  ==========
tiles        676.5         641.9       -34.6
hop          660.0         631.5       -28.5
sequencer    657.6         629.7       -27.9
element      657.3         619.3       -38.0
reg_clk      648.6         630.3       -18.3
===========  ============  ==========  ==========

Global route's estimate is 18 to 38 ps late on every group, and the groups move by up to 19.7 ps
against each other (element against reg_clk), more than the few ps that item 3 of the plan's
closure asks. The cause was measured in runs/clock-diagnosis-1.rst (the platform's clock-wire
capacitance 26% above extraction on M3 to M5); the estimate was not changed here.

Not run
-------

The top's views were not renewed from rb2, since its sign-off failed on setup. Build rb did not
finish. The tile's sign-off was not run again in rb2 (rb's, on the same tile, passed).
