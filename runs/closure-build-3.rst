closure-build-3: a top that repeats, and the ECO of 9d8a193 through sign-off
============================================================================

Three builds, each in a clone of its own with build/ linked to a folder of its own:

=====  ==========================================================================================
Build  What ran
=====  ==========================================================================================
rb3    A clean clone of commit 9d8a193, from an empty cache: ``make -j2 -k signoff CORES=8``. The
       tile and its sign-off finished; the top was stopped in global route, once rb and rb3 had
       been seen to part at the clock tree. The clone was then brought to commit ebf9ede and
       ``make -k signoff-top CORES=8`` rebuilt the top from its placement, whose inputs had
       changed, in the same cache.
rb4    A copy of rb3's cache at commit 19ab10a: the top's views, synthesis, floorplan, placement,
       clock tree and global route (make -C flow/vru_top ... grt NUM_CORES=8), beside rb3, to see
       whether two runs of one commit agree.
rb2b   Build rb2 of closure-build-2 (rb's routed top, commit 29c5eb9 up to the ECO) brought to
       commit 9d8a193: ``make -k signoff-top CORES=8`` reran the ECO stage and every stage after
       it, and the top's sign-off.
=====  ==========================================================================================

Where the top parted
--------------------

The tile of rb3 repeated to the byte once more: its four committed views equal the ones it wrote,
and its sign-off gave SIGNOFF PASS with 29 checks in that run.

The top's results of rb3 against rb (closure-build-2, commit 29c5eb9; the top's flow is the same
up to the ECO), by MD5 of each stage's database:

=========================  ======================================
Result                     rb3 against rb
=========================  ======================================
1_synth.odb                equal (1_2_yosys.v differs only in the
                           checkout path of its source attributes)
2_floorplan.odb            equal
3_3_place_gp.odb           equal
3_place.odb                equal
4_1_cts.odb                differs
=========================  ======================================

The two clock-tree logs agree line for line up to the legalization at the end of
flow/scripts/top_cts_repair.tcl (same repair, same hold buffers, same original HPWL of
295,840.0 um), whose total displacement reads 23,565.6 um in rb and 23,571.9 um in rb3. A dump of
both databases showed the same members in the fences' groups, but 222 of the sequencer group's
3,205 members in another order, and 475 cells placed elsewhere. The legalizer wrapper of
flow/scripts/top_fence_procs.tcl adds new cells to a fence's group from a Tcl array keyed by
object handles, whose order follows the memory addresses of the run. Commit 19ab10a adds them in
the order of their names.

With 19ab10a, rb3 and rb4 wrote equal 3_place.odb, 4_1_cts.odb, 4_cts.odb, 5_1_grt.odb and
route.guide (same MD5). Detailed routing, the ECO and the stages after it were not run twice: that
the whole top repeats is not shown.

The ECO's hold margin
---------------------

In round 1 of closure-build-2's rb2, the ECO's closing report listed endpoints "under the margin of
478.9 ps". flow/scripts/top_eco_budgets.tcl runs at global scope and kept each tile pin's budget
margin in the variable ``margin``, which is also the ECO's hold margin. From the budget pass on,
every step of the round judged an endpoint's hold against the last pin's budget margin. The clock
swaps then took in endpoints between the hold margin and the search bound (6 to 10 ps in round 1),
which had their margin already. Round 2 of rb2, whose clock swaps on hop 15's tree moved its
capture earlier, ran under the same fault; which of its swaps it caused was not traced.
Commit ebf9ede renames the budget pass's variable and stops the round if the hold margin changes.
rb2b ran before that commit.

Build rb2b: the ECO of 9d8a193
------------------------------

=========================  ==========================================================
Stage                      Figure
=========================  ==========================================================
ECO round 1, before        -10.1 ps setup at SS, -12.1 ps hold at FF (as rb)
ECO round 1, chosen        348 setup swaps, 16 larger drives, 5 clock swaps, 240 hold
                           buffers, 166 budget buffers, 118 slew buffers (3 nets left
                           for their setup slack)
ECO round 1, route         0 violations after 8 iterations
ECO round 2, before        -25.3 ps setup at SS, -7.5 ps hold at FF
ECO round 2, chosen        19 setup swaps, 10 larger drives, 5 clock swaps, 10 hold
                           buffers, 43 budget buffers, 6 slew buffers (3 nets left)
ECO round 2, route         0 violations after 10 iterations
Final report (flow SDC)    +30.4 ps setup, +1.1 ps hold
=========================  ==========================================================

Sign-off of rb2b (``signoff run signoff/vru_top.toml -j 8``): SIGNOFF FAIL, 29 checks passed, two
failed.

- rebuilt: the committed top views are closure-build-1's, and this build's differ.
- record: setup +30.1 ps against the +5.5 ps recorded from build top-fence-1 (commit 7b864f7),
  outside the 17.8 ps that the record allows. Wire length 368,930 um lay within 2% of the recorded
  361,715 um.

Every other check passed, among them slack, electrical, DRC (183 of the die's 912 windows), LVS,
IR and goals:

=========  ===============  ==============
Mode       SS setup / hold  FF setup / hold
=========  ===============  ==============
func       +30.1 / +15.8    +169.3 / +5.1
shift      +4,735 / +15.8   +4,832 / +5.1
=========  ===============  ==============

Worst slew at SS 308.6 ps (_10922_/A, limit 320 ps). The scalar's path into hop 15, which failed
rb2 by 43.8 ps, is no longer among the worst: round 2's slew buffers now keep off nets without
150 ps of setup slack (ECO_SLEW_SETUP_ROOM). Flat timing, the view correlation and the tile
budgets were not run on rb2b.

Build rb3: the top from placement with commits 19ab10a and ebf9ede
------------------------------------------------------------------

=========================  ==========================================================
Stage                      Figure
=========================  ==========================================================
Clock tree (flow SDC)      +6.6 ps setup, -4.9 ps hold (as rb)
Global route, after repair -4.8 ps setup, -13.2 ps hold; 394,441 um (rb: -16.8 ps,
                           -13.2 ps, 394,439 um)
Detailed route             0 violations after 14 iterations; 356,851 um
ECO round 1, before        -20.3 ps setup at SS, -17.3 ps hold at FF
ECO round 1, chosen        353 setup swaps, 63 larger drives, 7 clock swaps (4 for
                           setup on hop 15's gated tree, 3 for hold), 353 hold
                           buffers, 164 budget buffers, 96 slew buffers; after them
                           +5.0 ps setup at SS, -9.0 ps hold at FF (u_tile_13's node
                           inputs, against the budget views)
ECO round 1, route         0 violations
ECO round 2, before        -162.2 ps setup at SS (u_tile_15/node_a[0]), -5.1 ps hold
                           at FF
ECO round 2, chosen        239 setup swaps, 52 larger drives, 20 clock swaps, 2 hold
                           buffers; after them -131.6 ps setup at SS; 35 of the 50
                           endpoints that its report lists under the floor are
                           tile 15's node inputs
=========================  ==========================================================

The make was stopped in round 2's route: the build could not pass.

Cause. Round 1's larger drives (commit a9a254a) include the inverters from hop 15's registers
to tile 15's node inputs, INVx1 to INVx2, in the strip between the die's south edge and the
tile, which has no free site. The apply session placed each resized cell again, and the
legalizer moved them 36 to 64 um: _07553_, on the path to u_tile_15/node_a[0], went from
(12.0, 15.4) to (72.8, 12.2) um. Build rb2b's round 1 sized ten of the same inverters; there the
legalizer moved _07553_ by 6.6 um and _07568_ by 15.8 um, and round 2 of rb2b read its worst
setup, -25.3 ps, at u_tile_15/node_b[48], the path through _07568_.

Commits 5a93c26 and 49d957b undo a larger drive that the legalizer moves more than
ECO_SIZE_MAX_MOVE = 3 um: the cell goes back to its own master and place, held firm, and the new
cells are legalized again from where they were put. Run by hand on rb3's routed database with
round 1's changes (the undo of 5a93c26, which legalized once more without the loop of 49d957b), the
apply session undid 54 of the 63 larger drives and kept 9, and its route ended at 0 violations.
Round 2's choice, run by hand on that database, then read -11.8 ps of setup at SS (against
-162.2 ps) and -5.9 ps of hold at FF before its changes; its worst setup endpoints were tile 9's
node inputs, behind round 1's hold buffers, and round 2's first swaps took them to -1.2 ps. The second
legalization still moved some new buffers up to 63.4 um. By a dump of round 1's database, 103 of
the 613 ECO cells lie more than 10 um from their nearest load; among them are slew buffers at a
driver, whose loads are far by design, and the hold buffers in front of hop 15's scan inputs
(about 60 um). Whether those moves cost timing was not examined.

Commit 63d47d1 chooses a larger drive only where the cell's row has room for it within 3 um, with
a free site on either side. Round 1's choice, run by hand with it on rb3's routed database
(ECO_ROUND=1, flow/scripts/top_eco.tcl), left 625 tries for want of room and chose 7 larger drives
in place of 63. In all it chose 353 setup swaps, 7 larger drives, 11 clock swaps, 337 hold
buffers, 164 budget buffers and 90 slew buffers, and left -6.0 ps of setup at SS and -5.3 ps of
hold at FF (against the budget views), where the choice with 63 larger drives had promised +5.0 ps
and -9.0 ps. That round was not applied or routed.
