top-place-1: the top through placement
======================================

The top (vru_top) was placed with the sixteen tiles as macros from the tile's abstract views, in
variant base with 4 threads, at the slow corner with ideal clocks, 5% OCV and 27 ps of uncertainty,
from the flow SDC. The runs that decided the floorplan:

====  =========  ==============  ========  ======  ===========  =============================================
Run   WNS ps     TNS ps          Failing   Cells   Die um       Change
====  =========  ==============  ========  ======  ===========  =============================================
P1    -201       -3,240          34        12,303  528.6 x 144  first full pass
P2    -305       -3,698          50        12,456  543.6 x 152  broadcast registers fixed at the centre
P3    -222       -2,114          16        12,507  573.8 x 156  beat handshake pins above the west region
P4    +71.0      0               0         12,596  573.8 x 156  flow SDC with the scan_en multicycle
P7    +69.4      0               0         12,573  575.0 x 156  7.06 um channels on the site grid
====  =========  ==============  ========  ======  ===========  =============================================

P1 failed only on scan_en. The flow SDC gave scan_en 445 ps of input delay against the core clock,
and the tile's slow view needs it 326 ps before the edge, so no placement could meet it, although
no mode times scan_en at 889 ps. The flow SDCs of both levels now time its setup over eleven cycles
and keep its hold check.

In P1 the placer put the lane_valid register beside the sequencer, 415 um from tile 0, and the
broadcast arrived at 563 ps. Fixing lane_valid and lane_last at the centre of their sixteen tile
pins raised its slack from +36 to +153 ps. P2 then failed by 70 ps from elem_valid at the centre
of the north edge to lane_last, because synthesis computes the beat handshake in the sequencer.
Moving elem_valid and elem_ready above the west region cured it (P3).

Routability-driven global placement counted 47% of the die as overflowed, since M1 to M6 are
blocked over the tiles, while a global route of the P1 placement found no overflow (M2 23%, M4 21%,
M6 17%, M7 0.9% of the capacity). It is off, which took global placement from 5 min 51 s to about
1 min 40 s.

Worst slack of each group in P7 (top_report.tcl):

=====================================  ==========
Group                                  Slack ps
=====================================  ==========
elem_valid to lane_last (worst)        +69.4
tile sum to hop register               +457.3
hop register to tile node input        +174.2
element port to element register       +386.0
element register to tile lane input    +191.2
lane_valid broadcast                   +137.5
tile 15 to the result FIFO             +522.8
result FIFO to res_* pins              +295.3
=====================================  ==========

``signoff run signoff/vru_top.toml --early`` on this placement passed lock, placement (taps), sdc
(21 of 21), constrained (19 of 19) and exceptions (3 of 3). flow/check_floorplan.py passed: 16 tiles
in R0, two rows of eight, widest channel 7.06 um, row pitch 69.12 um on the 1.92 um band period,
1,324 pins on their sides, 81 full-width M6 bands keeping 33.3% of the height free.

Open after this run:

- M8 carries only the landings of the via stacks from M9 to the tiles' M6 straps. pdngen refused
  M8 straps over M6 straps of the same direction (PDN-0179).
- lane_valid reaches the farthest tile 483 ps after the clock, and rst_n 123 ps, over the tile's own
  budgets of 400 and 100 ps. The top's slack through the tile's slow view is still positive, so
  the tile budgets, not the paths, need a change; flat timing will judge the pair.
- Scan at the top, the clock tree, hold, routing and IR drop are not run yet.
