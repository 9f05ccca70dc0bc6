tile-place-3: band period and tile side
=======================================

With M6 bands on a 5.76 um period the tile side could only step between 57.60 um (56.1% at
placement, about 61% when routed, over the 58% target) and 63.36 um (about 50%). The band period
is now 1.92 um: 30 M6 tracks, of which the top 10 are blocked across the whole width, with an M6
strap pair in every third period. floorplan.py takes the smallest side whose predicted routed
utilization is at most 58%.

Figures of the current placement (RTL of commit eb0fe69, flow of this commit, 8 threads, about 5
minutes from synthesis):

=====================================  ===================================
Figure                                 Value
=====================================  ===================================
Synthesized cells                      18,594 (1,271 flip-flops, 13 clock gates)
Synthesized area                       1,969 um2
Side and core                          63.36 um square, 33 band periods
Placed cells (taps excluded)           16,481, 1,903 um2
Utilization at placement               51.5%
WNS / TNS at SS, ideal clock           +35.2 ps / 0 ps
SLVT share                             0.0%
Slew, capacitance, fan-out misses      0, 0, 0
Largest adder flip-flop fan-out        9 sinks
Scan                                   1,271 SDFH in 4 chains of 317, 318, 318, 318
=====================================  ===================================

Worst arrival into each adder stage (3_stage_timing.rpt):

=====  ========  ========  ========  ========  =======
Adder  Stage 1   Stage 2   Stage 3   Stage 4   Spread
=====  ========  ========  ========  ========  =======
lane   797.7     732.7     743.9     728.2     69.5
node   714.6     756.5     747.9     702.3     54.3
=====  ========  ========  ========  ========  =======

The lane's stage 1 starts at lane_active, a tile input with a 100 ps budget that selects all 64
operand bits. The check script flow/check_floorplan.py passes on this placement. The same flow
built from an empty folder with the CI target (make -C flow tile-global-place) passed its checks
after global placement, and a second call found every stage up to date.

Not yet checked here: the clock tree, hold, routing and the utilization of the routed tile.
