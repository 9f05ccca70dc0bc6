signoff-top-8 and signoff-top-9: the top after the ECO of top-eco-3
====================================================================

``signoff run signoff/vru_top.toml -j 8`` ran on the final database of top-eco-3 (the routed top of
top-route-3, the ECO's two rounds of commit e966ce6, fill and GDS), with the top's Liberty views
rebuilt from that database by make's hand-off rules and copied into views/ (the LEF was
unchanged). It took 51 minutes, the DRC last:

::

    PASS  rebuilt      4 of 4 items passed, ...
    FAIL  electrical   13 of 14 items passed, 96 s
            fail pending/*: nothing fails under the pending row vru_top:electrical: remove the row
    PASS  slack        30 of 30 items passed, 99 s
    PASS  drc          3 of 3 items passed, 2773 s
    SIGNOFF FAIL vru_top (not signed off): 30 passed; failed: electrical; not applicable: frozen, antenna, faults

The only failure was the pending row of signoff-top-7's slew miss, which no longer failed: the ECO's
buffer on u_spine.hop[7].b[30] now stands halfway along its wire. Commit a43971a took the row off
signoff/pending and committed the views, and signoff-top-9 ran the same command on the same
database at that commit, with six jobs beside the project's checks and the release build (77
minutes, the DRC 4,509 s of them):

::

    PASS  rebuilt      4 of 4 items passed, 4 s
    PASS  electrical   13 of 13 items passed, 254 s
    PASS  slack        30 of 30 items passed, 255 s
    PASS  lvs          7 of 7 items passed, 680 s
    PASS  ir           2 of 2 items passed, 1084 s
    PASS  gatesim      22 of 22 items passed, 1120 s
    PASS  mutants      2 of 2 items passed, 2869 s
    PASS  drc          3 of 3 items passed, 4509 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS vru_top: 31 passed; not applicable: frozen, antenna, faults

Both runs gave the same figures. The slack check, through the tile's views:

=======  ================================  ========================
Mode     Setup, ps (SS / TT / FF)          Hold, ps (SS / TT / FF)
=======  ================================  ========================
func     +5.7 / +122.3 / +178.2            +4.1 / +10.3 / +2.5
shift    +4,711.9 / +4,773.5 / +4,807.3    +4.1 / +10.3 / +2.5
=======  ================================  ========================

The worst setup path at SS runs from u_spine.hop[7].b[59] into u_tile_7's node_b[59], the worst
hold at FF from u_sequencer.command_entry[0].tag[2] into pending_entry[0].tag[2], and the worst
hold at SS is the crossing from u_sequencer.flag_event[0] (clk) into u_regs.flags[0] (reg_clk).
At TT the worst setup path is the port cmd_length[3] into command_entry[1].empty (+122.3 ps). The
flow's final report, with the constraints read again after the extraction (commit 8913f83), gave
+5.7 and +2.5 ps.

The worst slew is 273.4 ps at SS, at u_spine.hop[2].b[27], against 320. Other figures: cell area
3,621.9 um\ :sup:`2` (3,611.3 in signoff-top-7; the ECO added 145 more hold buffers), port skew of
clk 38.5 ps against 44.45, IR drop 1.45% on VDD and 1.73% on VSS against the top's 2%, DRC clean on
183 of 912 windows beyond 58,604 markers in the stock rules, LVS clean, die 86,195 um\ :sup:`2`
within its goal, bench issue interval 24 cycles and latency 39, mutants passing both bars. The
record check held every recorded figure within its tolerance of runs/signoff.csv, which these runs
did not rewrite.
