tile-route-1: clock tree, routing and GDS of the tile
=====================================================

The tile was taken from placement to GDS with 6 threads, timing at two corners from the clock tree
on (SS with the WC libraries, FF with the BC libraries), the flow SDC read again after the tree,
and repair margins of 10 ps for setup and 12 ps for hold.

Clock tree: TritonCTS with the M5 wire estimate (set_wire_rc -clock -layer M5) and clusters of at
most 20 sinks, about 150 buffers for 1,271 flip-flops behind 13 clock gates. Hold at FF was -27.2 ps
at 415 endpoints after the tree, nearly all scan inputs fed straight from the previous flip-flop of
their chain, and 512 hold buffers (+1.9% area) took it to +11.6 ps.

    [INFO RSZ-0046] Found 415 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 512 hold buffers.

Global route had no overflow and much room (M2 47%, M3 35%, M4 13%, M5 2.7%, M6 1.1% of the
resources). On its parasitics setup was -21.5 ps at 84 endpoints of the lane adder's stage 1; 8
resizes, 7 of them to SLVT, gave +10.7 ps. With setup nearly met and no overflow, detailed routing
started and converged in five iterations:

    [INFO DRT-0199]   Number of violations = 3283.
    [INFO DRT-0199]   Number of violations = 264.
    [INFO DRT-0199]   Number of violations = 153.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.

The first final stage stopped in the project's own band check, because ORFS's final report deletes
the routing obstructions before it writes the DEF. The check now runs before that report and found
88 shapes on M6 (22 signal wires, 44 vias, 22 straps), none in any of the 33 bands.

=========================================  ====================================
Figure                                     Routed tile
=========================================  ====================================
Cells (taps, fill and decap excluded)      17,309, 2,014 um2
Utilization (cells and taps over core)     54.5%
Setup WNS at SS, extracted                 +32.2 ps
Hold WNS at FF, extracted                  +9.7 ps (flow), +10.5 ps (sign-off)
Stage spread, lane and node adders         50.7 and 49.4 ps
SLVT share                                 0.2%
Largest adder flip-flop fan-out            9 sinks
Router violations                          0
Wire length                                65.6 mm (M5 1.3 mm, M6 0.2 mm)
Clock latency and skew at SS               197 ps, 30 ps
Detailed routing time                      28 minutes
=========================================  ====================================

The utilization is 54.5% against the specification's 58%. The floorplan script predicted 58.0%
from the scan netlist, but placement kept only 0.93 of its area. One band period less, a side of
61.44 um, gives about 58.1%, and the outline is fixed at that figure at RTL freeze.
