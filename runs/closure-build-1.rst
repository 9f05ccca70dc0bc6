closure-build-1: both levels from an empty cache with the corrected views
=========================================================================

This build takes the tile with its output buffers at its pins (runs/tile-outputs-1.rst), the tile
views with each input's early and late capacitance (runs/view-correlation-3.rst) and the ECO of
runs/top-fence-3.rst through both levels. A clean clone of commit 5151519, with build/ linked to an
empty folder, ran

::

    make -j2 -k signoff CORES=8

at the pinned thread counts (8 for the flows and the tile's sign-off, 12 for the top's detailed
route, 14 for the ECO's routes). The first sign-offs failed only the rebuilt check, as expected,
since the committed views were older. The tile's views were renewed (commit 034df39) and its
sign-off run again. The top's first ECO then met a fault of the ECO's slew buffers, fixed in
commit b6f2280, and the ECO stage alone ran again in the same folder: its stamp was the only one
whose inputs changed. The top's views were renewed from that build (commit 2d6ea99) and the top's
sign-off run again. The figures below are those of commit 2d6ea99's flow.

Timeline
--------

======================================  ====================
Stage                                   UTC
======================================  ====================
clone, make started                     16:40
tile final database, first sign-off     to 17:30 (rebuilt failed)
tile sign-off with renewed views        17:35 to 17:51
top placement, clock tree               to 17:18
top global route                        to 17:27
top detailed route (24 iterations)      to 17:50
top ECO, flow of 684590f                to 18:40
top ECO again, flow of b6f2280          18:54 to 19:38
top final stage, GDS, picture, views    to 19:42
top sign-off                            19:43 to 20:04
project's checks (make -k checks)       19:48 to 20:30
======================================  ====================

The slew buffers at a driver
----------------------------

The ECO of 684590f gave every slew net a buffer at its driver. Where all loads lay near the driver,
that buffer kept them all. A scan-enable net of the pending entries, already driven by a sizing
buffer at 266 ps, went to 606 ps behind the new BUFx4f, and round 2's buffer at the driver again
kept 73 loads. Sign-off read 336 ps at 56 of them (electrical failed; the run was stopped once the
check had reported). A slew group now takes at most 16 loads (ECO_SLEW_GROUP_SIZE), and only one
group near the driver stays on it.

Figures
-------

===========================  ===========================================================
Stage                        Figure
===========================  ===========================================================
tile sign-off                SIGNOFF PASS, 29 checks; setup +29.9 ps at SS, hold +7.1 ps
                             at FF; 17,800 cells, utilization 59.1%
top placement                +26.2 ps (budget views)
top clock tree               +6.6 ps setup, -4.9 ps hold (budget views)
top global route             -16.8 ps setup, -13.2 ps hold after its repairs, 394,446 um
top detailed route           1 marker (M2 against tile 15's west edge, net2943)
ECO round 1                  before it -9.4 ps setup at SS, -11.8 ps hold at FF; 330
                             setup and 8 clock swaps, 196 hold and 128 slew buffers
ECO round 2                  before it -1.0 ps setup at SS, -4.3 ps hold at FF; 136
                             setup and 3 clock swaps, 7 hold and 10 slew buffers
ECO routes                   0 violations after 8 and 7 iterations, every signal net
                             routed again from its guides; the marker's strip on M2
                             beside tile 15 in place in round 1
final report                 setup +13.2 ps, hold -1.0 ps (the flow's own report)
top sign-off                 SIGNOFF PASS, 31 checks
===========================  ===========================================================

Verdicts
--------

::

    signoff run signoff/vru_tile.toml -j 4
    SIGNOFF PASS vru_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    signoff run signoff/vru_top.toml -j 12
    SIGNOFF PASS vru_top: 31 passed; not applicable: frozen, antenna, faults

===================  ==================  ==================  ==================
Sign-off slack, ps   tile setup / hold   top setup / hold    flat setup / hold
===================  ==================  ==================  ==================
func SS              +29.9 / +31.6       +9.6 / +16.1        -2.5 / +10.3
func TT              +132.3 / +17.0      +121.3 / +11.0      not run
func FF              +184.7 / +7.1       +174.2 / +2.2       +168.6 / +2.2
shift SS             +4,315 / +31.6      +4,735 / +16.1      +4,735 / +10.3
shift FF             +4,389 / +7.1       +4,833 / +2.2       +4,832 / +2.2
===================  ==================  ==================  ==================

Top, other figures: worst slew 319.6 ps at SS (_10537_/B, limit 320), port skew 34.4 ps on clk
(limit 44.45), IR drop 1.27% on VDD and 1.69% on VSS, DRC on 183 of 912 windows, LVS clean, cell
area 3,621.6 um2. Both levels passed in this folder, but in two sign-off runs each, since the
committed views had to be renewed from the build first.

Flat timing fails
-----------------

Flat timing (make flat-timing) fails at func SS by 2.5 ps on 2 endpoints, from res_ready to the
result FIFO's clock gates (u_sequencer.u_result_fifo.storage[2].u_gate.gate). The path touches no
tile. Its input delay counts from the register nearest the mean clock arrival, which in the flat
run is a tile's register 16 ps later at SS than the top's own reference that sign-off and the
ECO use (runs/view-correlation-3.rst, cause 3). Sign-off through the views gives that path about
+14 ps, and the ECO stops mending setup at +5 ps, so it never saw the miss. The other three
sessions pass.

Tile budgets and clocks
-----------------------

The tile budgets (make tile-budgets) fail on three pins at SS, all on early checks: u_tile_0's
node_sum[58] held 6.8 ps too long, u_tile_9's lane_data[59] 0.8 ps early and u_tile_4's lane_sum[0]
0.2 ps. FF passes. Routed clock at SS, midway between early and late arrival (6_top_clock_tree.rpt):
tiles 639.7 ps mean (spread 30.8 ps), hop registers 632.2 ps, element registers 618.6 ps,
sequencer 631.4 ps, reg_clk 630.4 ps against clk's 626.6 ps mean at the top's registers.

View against flat
-----------------

The comparison (make view-correlation, run with flat timing's results as they stood, since flat
timing's own verdict had failed) passes in all four sessions within the 5 ps tolerance. Largest
amount, in ps, by which the view times a pin more kindly than flat, over all tiles and both modes.
The port paths launch from the flat run's reference in both runs (clk moved by +12.6 ps late at
SS and +6.6 ps at FF).

===========  ========  =======  ========  =======  ==================================
Class        SS setup  SS hold  FF setup  FF hold  B1 (SS setup / hold, FF setup / hold)
===========  ========  =======  ========  =======  ==================================
lane inputs  0.9       1.8      0.6       1.4      3.2 / 5.1 / 1.7 / 3.0
node inputs  0.9       0.7      0.8       1.0      3.2 / 3.5 / 1.8 / 1.5
lane sums    0.1       2.5      2.0       0.9      3.5 / 7.4 / 15.0 / 2.3
node sums    1.1       3.1      2.7       1.1      0.4 / 5.6 / 3.7 / 2.7
rst_n        0.5       -0.3     0.5       -0.3     2.9 / 1.0 / 1.8 / 0.1
scan_in      1.0       -0.2     0.7       0.6      19.8 / 3.4 / 9.4 / 1.9
scan_out     0.2       -0.1     0.7       -0.7     2.5 / 2.2 / 1.6 / 0.3
===========  ========  =======  ========  =======  ==================================

check-layout-top first ran before the top's sign-off had written its report and could not read
the IR figures (a fail, as the check must give); run again afterwards it passed, with the drop of
tile and top summed to 1.53% on VDD and 2.01% on VSS (at most 3%).

Not run
-------

The typical corner was not timed flat. make checks ran with -k: check-layout-top as above,
flat-timing and tile-budgets failed on the misses above, and every other check and every fault
target passed. The bench on the final netlists, the scan shift and the reset check passed.
