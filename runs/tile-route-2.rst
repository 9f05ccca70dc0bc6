tile-route-2: the frozen tile outline, from RTL to GDS
======================================================

The tile was taken from synthesis to GDS with 8 threads on its frozen outline, a side of 61.44 um,
which the first full pass (tile-route-1) called for. The RTL and the constraints did not change.
Three runs were needed: each fixed what the one before had shown.

=====  ================================================  ==========  ==========  ======  =====
Run    Change                                            Setup ps    Hold ps     Util.   Fan-
                                                         SS          FF                  out
=====  ================================================  ==========  ==========  ======  =====
T1     side 61.44 um, south pins interleaved bit by bit  +24.2       +8.6        58.3%   25
T2     clusters of 16 sinks in the clock tree            +24.2       +8.6        58.3%   25
T3     leaf over 24 sinks gives sinks to a neighbour;    +27.9       +9.0        58.3%   24
       middle 5.76 um of the north and south edges
       kept free of crossing pins
=====  ================================================  ==========  ==========  ======  =====

Setup and hold are the flow's final report on extracted parasitics. The fan-out column is the
largest load count of any net.

T1: the side comes from the routed tile of tile-route-1, 2,034.3 um\ :sup:`2` of cells and taps,
as the band multiple whose utilization lies nearest 58%. The routed tile holds 2,043.1
um\ :sup:`2` over a core of 3,502.7 um\ :sup:`2` (58.3%). Its sign-off run failed one check:

    fail fanout/func/SS: 1 pins over; worst clkbuf_4_5__f_node.adder.stage1_clock/Y 25 (at most 24)

The leaf is one of the sixteen that the tree builder makes for the node adder's stage-1 clock gate.
T2 showed that the leaf count of a gated branch does not follow the cluster size: the leaf kept 25
flip-flops. In T3 the tile's script after the tree moves the sinks over 24 from such a leaf to the
neighbouring leaf of the same clock whose driver is nearest (one flip-flop here), ahead of timing
repair.

T3 also answers a finding of the top's first global route with this tile (top-place-2): the top's
M9 supply pair over the middle of each tile drops stacked vias onto the tile's M6 straps, and their
landings block M7, the only layer over the tile, so the top could not cross a tile there. The pins
that a top route reaches across a tile now keep out of the middle 5.76 um of the north and south
edges.

Clock tree and routing of T3: 517 endpoints failed hold at FF after the tree, and 626 hold buffers
fixed them. Global routing had no overflow (M2 51%, M3 38%, M4 15%, M5 3.2%, M6 1.8% of the
resources). Detailed routing converged in five iterations in 24 minutes:

    [INFO DRT-0199]   Number of violations = 3430.
    [INFO DRT-0199]   Number of violations = 385.
    [INFO DRT-0199]   Number of violations = 175.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

=========================================  ====================================
Figure (T3)                                Routed tile
=========================================  ====================================
Die and core                               61.44 x 61.44 um, 59.238 x 59.13 um
Cells (taps, fill and decap excluded)      17,436, 2,023.9 um\ :sup:`2`
Utilization (cells and taps over core)     58.33%, against 62.24% and 54.73% one period
                                           smaller and larger
Setup WNS at SS, extracted                 +27.9 ps
Hold WNS at FF, extracted                  +9.0 ps
Stage spread, lane and node adders         22.1 and 38.3 ps (checks/layout.py)
SLVT share                                 0.58%
Largest adder flip-flop fan-out            9 sinks
Clock latency and skew at SS               179 to 230 ps, 51 ps
=========================================  ====================================

The project's layout checks (make check-layout-tile) pass on T3. The flow's own stage report gives
a node spread of 44.6 ps, because it times the stage-1 input ports against a reference pin that the
SDC chose before the parasitics were read.
