closure-build-4: the ECO's undone drives keep their orientation
================================================================

One build, rb5, in a clone of its own with build/ linked to an empty folder:

=====  ==========================================================================================
Step   What ran
=====  ==========================================================================================
1      A clean clone of commit 4d25436: ``make -j2 -k signoff CORES=8``. The tile, its views and
       its sign-off finished; the top ran through detailed routing and round 1 of the ECO's
       choice, and was stopped in round 1's route once its log showed an undone larger drive.
2      The same clone brought to commit bba54d7: ``make -k top-handoff-views CORES=8``. Only the
       ECO stage's inputs had changed, so the ECO, the final report, the GDS and the top's views
       ran again.
3      The top's timing views copied to views/ (commit 778e0b6), then
       ``signoff run signoff/vru_top.toml -j 12 --record`` in the same clone.
=====  ==========================================================================================

The tile
--------

The tile repeated to the byte: its four views equal the committed ones. Its sign-off gave SIGNOFF
PASS, 29 checks: setup +29.9 ps at SS, hold +7.1 ps at FF.

The fault
---------

The ECO's apply session (flow/scripts/top_eco_apply.tcl) puts a larger drive that the legalizer
moved more than ECO_SIZE_MAX_MOVE back to its own master and place. At commit 4d25436 it set the
place but kept the orientation that the legalizer had given the cell in the row it moved to. A cell
moved an odd number of rows then stands flipped against its own row, with its VDD pin on the VSS
rail. check_placement does not see that, the ECO routes, and the final report's drop analysis stops
on PSM-0069 ("Check connectivity failed on VDD").

Evidence:

- In step 1, round 1 undid one larger drive, _07492_ (INVx2_ASAP7_75t_SL back to INVx1, moved
  3.0 um). In step 2 the log reads "MX back to R0": the legalizer had put it in a row of the
  other orientation.
- On step 1's 5_1_grt.odb, one cell (_12215_, R0) flipped in place to MX gave the same stop:
  PSM-0039 "Unconnected instance _12215_/VDD" and PSM-0069 on VDD. Unflipped, the same analysis
  found every shape on VDD connected.
- check_placement passed on the tile's 3_place.odb with one cell flipped in place.

Fix (commit bba54d7): the undo restores the orientation as well, and the apply session stops before
its route if any cell lies off the rows or is flipped against its row
(flow/scripts/top_row_check.tcl). The row check found the flipped cell in both inputs above
(1 of 36,315 cells on the top's 5_1_grt.odb, 1 of 17,197 on the tile's 3_place.odb) and none
unflipped.

The top
-------

=========================  ==========================================================
Stage                      Figure
=========================  ==========================================================
Clock tree (flow SDC)      +6.6 ps setup, -4.9 ps hold
Global route, after repair -4.8 ps setup, -13.2 ps hold; 394,441 um
Detailed route             0 violations; 356,851 um
ECO round 1, before        -20.3 ps setup at SS, -17.3 ps hold at FF
ECO round 1, chosen        353 setup swaps, 7 larger drives (1 undone), 11 clock
                           swaps, 337 hold buffers, 164 budget buffers, 90 slew
                           buffers; after them -6.0 ps setup at SS, -5.3 ps hold at
                           FF, against the budget views
ECO round 1, route         0 violations; 365,073 um; row check 0 of 36,906 cells
ECO round 2, before        -13.4 ps setup at SS, -2.6 ps hold at FF
ECO round 2, chosen        531 setup swaps, 60 larger drives (none undone), 5 clock
                           swaps, 7 hold buffers, 23 slew buffers; after them -2.7 ps
                           setup at SS, -2.6 ps hold at FF, against the budget views
ECO round 2, route         0 violations; 365,673 um; row check 0 of 36,936 cells
Final report (flow SDC)    +9.9 ps setup, +2.6 ps hold; every shape on VDD and VSS
                           connected, drop 0.76% (VDD) and 0.91% (VSS)
=========================  ==========================================================

Up to the ECO the figures equal build rb3's (closure-build-3), detailed route's wire length
included.

The top's LEF view equalled the committed one to the byte; its three timing views differed and were
renewed.

The routed top, drawn by ``make -C flow/vru_top picture`` from its final database, is
runs/vru_top_routed_rb5.png.

Sign-off
--------

``signoff run signoff/vru_top.toml -j 12 --record`` (step 3): SIGNOFF PASS, 30 checks passed,
record not judged in a run that writes it. It renewed the top's rows of runs/signoff.csv: setup
+6.8 ps (was +5.5), hold +2.6 ps (was +7.0), wire length 365,673 um (was 361,715), cell area
3,619.2 um2, power 76.4 mW.

=========  ===============  ==============
Mode       SS setup / hold  FF setup / hold
=========  ===============  ==============
func       +6.8 / +6.5      +168.0 / +2.6
shift      +4,735 / +6.5    +4,832 / +2.6
=========  ===============  ==============

- TT: setup +119.3 ps, hold +11.0 ps.
- Worst slew 303.6 ps at u_spine.hop[15].a[57] (limit 320 ps).
- Port skew on clk 43.1 ps at u_spine.lane_valid (limit 44.45 ps).
- IR drop 1.27% on VDD and 1.69% on VSS (limit 2%).
- DRC: 0 markers on 183 of the die's 912 windows. LVS: clean. Router markers: 0.

A second run on the same database, ``signoff run signoff/vru_top.toml -j 8 --out
build/signoff/vru_top-record``, gave SIGNOFF PASS with 31 checks, record included (17 of 17 items),
and the same figures.

The project's checks
--------------------

The targets of ``make checks``, run by hand in the same clone after the sign-off above (the layout
checks) or beside it (the rest, which read only its parasitics and netlists):

==========================  =========================================================================
Target                      Result
==========================  =========================================================================
check-layout-tile, -top     pass; fault: every layout check failed on its damaged input
scan-shift-tile, -top       pass, 4 and 9 chains (longest 318 and 3,165); fault: failed as it must
bench-final                 pass, 6 runs on the final netlists of both levels; fault: failed as it must
reset-x                     pass; fault: failed as it must
flat-timing                 FAIL: func SS setup -8.1 ps at 4 endpoints, the worst from res_ready
                            to u_sequencer.u_result_fifo.storage[3].u_gate;
                            func FF +161.0 / +2.6 ps, shift SS +4,735 / +6.5 ps, shift FF
                            +4,832 / +2.6 ps pass. Port reference of clk at SS: a register of
                            u_tile_0, late arrival 688.2 ps. Fault: failed as it must
view-correlation            not run: make stops it when flat-timing fails
tile-budgets                FAIL at SS. func: u_tile_6/node_valid 5.8 ps late, u_tile_4/node_b[3]
                            0.2 ps late, u_tile_4/lane_sum[0] 0.2 ps early; shift: the same
                            lane_sum[0]. FF passes in both modes. Fault: failed as it must
==========================  =========================================================================

So ``make signoff`` on this build would still stop in ``make checks``, on flat timing and the tile
budgets. Both were missed before this build (closure-build-1: 2.5 ps flat, three budget pins);
they are left open.

Not done
--------

- A single ``make signoff`` of one commit from an empty cache: build rb5 took the ECO and the
  stages after it from a second commit.
- Detailed route and the ECO run twice, to show that they repeat.
