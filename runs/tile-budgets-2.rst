tile-budgets-2: budget windows, budget views and the tile clock alignment
=========================================================================

runs/tile-budgets-1.rst found that the tile's port budgets (100 ps latest, 0 ps earliest on the
lane and node inputs) left a window of 100 ps where the top's median pin needs about 120 ps, and
that the routed top missed them by up to 210 ps. This run sets the budgets as windows, closes the
tile against them, and makes the top's flow keep them. Flow and views: commits d3b972c to ea72368.

The probe
---------

On the routed top of top-fence-1 (commit 085fab8), through the tile's views at SS, the worst late
pin u_tile_15/node_a[0] arrived 310.1 ps after the tile's clock. Its path, read with sta:

====================================================  ========
Part of the path                                      ps
====================================================  ========
hop[15] register's clock, late, after tile 15's mean  +104.6
SDFHx1 CLK to QN, 10.2 fF                             107.5
INVx1 to the pin, 8.8 fF, 131 ps slew                 92.2
wire                                                  5.8
====================================================  ========

u_tile_7/lane_data[0] (218.6 ps) had the same form: the element port register's clock 110 ps after
the tile's mean, and 107 ps of register and inverter. The routed clock report put the tiles'
registers at 539.8 to 598.1 ps and the hop registers at 566.6 to 623.3 ps. The tree builder
balances the tile clock pins with the clock gates, counting the tile's insertion delay, but a clock
gate's own subtree (the gate and three buffer levels, about 165 ps) is not weighed against it. The
top's repair, timing through the tile's own views, saw room on these paths and left the INVx1.

Changes
-------

- Budgets (constraints/vru_tile_*.sdc, signoff/vru_tile.toml, doc/plan.rst): lane_data and
  lane_active 150 ps latest, node inputs 140 ps, lane_valid and lane_last 500 ps, rst_n 250 ps,
  each -20 ps earliest; the sums valid 450 ps before the next edge and held 50 ps after the edge;
  in shift, scan_in and scan_out 5.5 ns, since a lockup latch that opens at the falling edge
  passes each scan link between tiles (the top delivered scan_in 5,050 ps after the edge against
  2 ns). The node inputs' 140 ps is the tile's limit: its first node stage allowed node_b[54]
  121 ps with the uncertainty.
- The tile, closed again against them in 18 minutes: setup +19.8 ps at SS, hold +8.4 ps at FF,
  17,793 placed cells, 59.1% utilization (release 1.0: +27.9 ps, +9.0 ps, 58.3%).
- Budget views (flow/budget_tables.py): the top's flow, from placement to the ECO, times the tiles
  through views whose setup, hold and clock-to-output values are the tile's own or the budget's,
  whichever is stricter. Every setup and hold value and every earliest clock-to-output was set by
  the budget, so the tile meets its budgets everywhere. The final report and sign-off time the
  tiles through their own views.
- Tile clock alignment (flow/scripts/top_tile_align.tcl), after the tree: every tile, counted with
  its mean register latency, and every clock gate on clk, counted by its registers, is brought to
  the latest of them by buffers in front of its clock pin; the tiles are aimed 12 ps later. A
  first version aligned only the spine's gates: the sequencer stayed 100 ps early, and the hold
  repair after the tree found 4,750 misses and its mend inserted 1,567 buffers, whose
  legalization left node_b[0] of tile 15 at -118.1 ps.
- A second setup repair after global route's legalization (flow/scripts/top_route_repair.tcl):
  the first left u_tile_15/node_b[0] at -61.5 ps after the repair had met setup everywhere.
- Detailed routing and the ECO's routes stop after 30 iterations (DETAILED_ROUTE_END_ITERATION,
  ECO_ROUTE_END_ITERATION). The first route of this flow, with the stock 64, had 4 markers from the
  41st iteration on, and the 51st ran for over ten minutes; it was stopped.

The run
-------

Build B1: the tile rebuilt from its synthesis against the new budgets, the top from its synthesis
against the new views, 8 threads a stage, routes at 12 and 14 as pinned. Flow figures are through
the budget views unless said otherwise; the final report and sign-off use the tile's own views.

====================  ===========================  ==================================
Stage                 Setup at SS / hold, ps       Notes
====================  ===========================  ==================================
placement             +25.6                        top-fence-1: +60.4 through the tile's
                                                   own views
clock tree            +4.6 / -7.1                  132 alignment buffers on 64 sinks,
                                                   largest distance from the target 14.9
global route          +0.1 / -8.1                  0 overflow, after the second repair
detailed route        -                            6 markers after 30 iterations
ECO round 1           -26.2 / -10.9 before         135 setup swaps, 11 clock swaps, 53 hold
                                                   buffers (top-fence-1: 553), 46 slew
                                                   buffers; 3 markers after its route
ECO round 2           -2.1 / -3.0 before           190 setup swaps, 30 clock swaps
final report          +17.0 / +5.9                 the tile's own views, both corners
====================  ===========================  ==================================

Routed clock, mean arrival at SS, midway between early and late (6_top_clock_tree.rpt): tiles
636.5 ps (621.2 to 656.5), hop registers 626.7, element port registers 613.1, sequencer 626.8.
The tiles are 9.8 ps after the hop registers and 23.4 ps after the element port registers (top-fence-1:
26.4 ps before the hop registers); their spread fell from 58.3 to 35.3 ps.

The tile budgets on the routed top (make tile-budgets, on this build's sign-off databases of both
levels), worst margin per check:

==================  ============  ===================================  ================
Check               Budget, ps    Worst on the top                     top-fence-1
==================  ============  ===================================  ================
node inputs, late   140           145.2 at SS (u_tile_6/node_a[0])     310.1 (budget 100)
lane_data, late     150           134.8                                218.6 (budget 100)
lane_valid, late    500           444.3                                486.0 (budget 400)
node_sum, early     -50           required 58.0 after the clock at SS  91.7 (budget 0)
lane_sum, early     -50           required 52.7 after the clock at SS  108.5 (budget 0)
inputs, early, FF   -20           4.2 of margin at worst               -
==================  ============  ===================================  ================

Three pins miss, all at SS: u_tile_0/node_sum[11] early by 8.0 ps, u_tile_6/node_a[0] late by
5.2 ps and u_tile_6/lane_sum[1] early by 2.7 ps. Every pin meets its budget at FF, and the scan
pins meet their shift budgets. make tile-budgets stays a listed miss on these three.

Top sign-off of this build (signoff run, out build/signoff/vru_top-s12): every timing check passes
(slack, corners, clocks, constrained, sdc), and two checks fail:

- routing: 3 markers, Metal_Spacing between tile 15's edge and the nets net3775 (M2), scalar[6]
  (M4) and scalar[17] (M6), at x = 11.63 to 11.66 um, y = 19.4 to 26.0 um, where the sequencer's
  fence ends at tile 15's west edge. The ECO's round 1 route left them; round 2 routes nothing.
- electrical: 26 pins over the 320 ps slew limit at SS, worst _10530_/A at 361.2 ps and
  place3778/A at 360.5 ps. The ECO's slew buffers come from round 1 alone, judged at 260 ps on
  its own extraction.

The verdict was SIGNOFF FAIL vru_top, 29 checks passed; drc passed on the 183 of 912 windows that
it samples, and lvs and ir passed.

The tile's sign-off (out build/signoff/vru_tile-s12b) gave SIGNOFF PASS, 29 checks.

Two fixes of the markers were tried by a script on the ECO's database and are not in the flow:
routing the three nets afresh left 2 markers (scalar[6] on M4, scalar[17] on M2) after 30
iterations, and a routing obstruction 0.1 um wide along the tile's edge over each marker stopped
the router with DRT-1231 (no access point on u_sequencer.pending_entry[2].value[21]'s SI pin).
The markers come from the placement: the fence's cells stand against the tile's edge. The next step
is to end the sequencer's fence a few sites short of tile 15's edge, or keep a placement
blockage there, and to let the ECO's second round add slew buffers.

Not run on this build: flat timing of both levels and the view correlation (the make target
stopped at tile-budgets), the rest of make checks, and the top's hand-off views (build/handoff
still holds the views of top-fence-1, which the committed views equal, so the rebuilt check
compares the old pair).

The routed top of B1 is in runs/vru_top_routed_b1.png; the README's picture stays the signed-off
layout of top-fence-1.
