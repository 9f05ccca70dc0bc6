signoff-top-6: the top of top-route-3 against the corrected views
==================================================================

``signoff run signoff/vru_top.toml -j 8`` on the routed top of top-route-3 (flow of commit 9d0a904,
the tile's views of commit 436463d with the fixes up to c232258) took 58 minutes, with DRC
ending last beside other runs:

::

    FAIL  electrical   11 of 13 items passed, 148 s
            fail slew/func/SS: 3 pins over; worst u_spine.hop[14].b[29]$_DFF_P_/D 0.3354 ns (at most 0.32), u_spine.hop[4].b[31]$_DFF_P_/D 0.3271 ns (at most 0.32)
    FAIL  slack        27 of 30 items passed, 153 s
            fail setup/func/SS: -0.004762 ns (at least 0), u_spine.hop[15].a[60]$_DFF_P_/QN to u_tile_15/node_a[60]; 1 of 12368 endpoints miss, by 0.004762 ns in all
            fail hold/func/FF: -0.002171 ns (at least 0), u_tile_8/lane_sum[47] to u_spine.hop[8].a[47]$_DFF_P_/D; 2 of 12368 endpoints miss, by 0.00295 ns in all
    PASS  drc          3 of 3 items passed, 3425 s
    PASS  goals        3 of 3 items passed, 0 s
    FAIL  record       15 of 17 items passed, 0 s
            fail cell_area_um2: 3590.4, recorded as 3508.7 (within 70.2)
            fail setup_slack_ns: -0.004762, recorded as 0.02098 (within 0.0178)
    SIGNOFF FAIL vru_top (not signed off): 27 passed; failed: slack, electrical, record; not applicable: frozen, antenna, rebuilt, faults

=================================  ==============================  ==============================
Figure                             func                            shift
=================================  ==============================  ==============================
Setup slack SS / TT / FF           -4.8 / +125.2 / +173.2 ps       +4,712.0 / +4,773.4 / +4,807.3 ps
Hold slack SS / TT / FF            +3.3 / +9.0 / -2.2 ps           +3.3 / +9.0 / -2.2 ps
=================================  ==============================  ==============================

signoff-top-5 passed the top of top-route-2 through the old views, which timed the tile's part of
each boundary path without its derates (view-correlation-1). Through the corrected views the new
top misses on the paths that the flat timing of the old top missed, by less than the flat run says
(top-route-3), and the slews of three lane sums that cross three columns now count the tile's own
wire. The record fails because the cell area grew by 2.3% with about 1,400 more hold buffers at the
tile inputs and the setup slack fell with the views; it is to be rewritten once the top passes.
slack, electrical and record stand in signoff/pending.

The rest passed. The die is 86,195.4 um\ :sup:`2`, within the goal. DRC: 0 markers beyond the 58,752
in 19 rules that stock blocks break too, on 183 of the die's 912 windows. LVS clean. Static IR drop
at the top 1.44% (VDD) and 1.72% (VSS); with the tile's, 1.68% and 2.01% of the 3% (make
check-layout-top, which also passed its other targets). Port skew 39.0 ps (limit 44.45), clock slew 39.9 ps at TT.
Power in the workload run 75.8 mW, 65.0 mW of it in the tiles. Mutants 30 of 30 and 19 of 20 in
control logic; the survivor, 97, is proved equivalent at the top's ports (function-3).
