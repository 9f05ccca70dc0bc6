top-fence-2: the markers beside tile 15 and the read pointer's slew
====================================================================

Build B1 (runs/tile-budgets-2.rst) failed the top's sign-off on 3 spacing markers between tile
15's west edge and the wires in the 1.08 um channel beside it, and on 26 pins of one net over the
320 ps slew limit. This run looked for the causes and tried two fixes. It was stopped in the ECO's
route when the session ran out, so it has no sign-off verdict. Flow: commits 08412f0 to 06de901.

Causes found on B1
------------------

The slew misses are all loads of one net, the read pointer of the pending entries
(u_sequencer.pending_read_pointer[0], 37 loads). Its driver sits in the sequencer's fence at
(9.99, 14.58) um, 36 loads lie under column 0 at y = 15 um and x = 37 to 58 um, and one lies at
y = 96 um. The ECO placed its slew buffer halfway to the farthest load, at (9.56, 55.35) um, 40 um
from the other 36, and sign-off read 361.2 ps there.

The loads are the scalar multiplexer of the pending entries. Its outputs feed the scalar hop
registers under tile 15, so the fence leaves it free and the placer puts it beside them. The 256
entry bits and the read pointer then run from the fence down the channel along tile 15's west
edge, which the picture of the routed channel shows full of vertical wires up to the tile. The
markers are horizontal M2, M4 and M6 ends 13 to 61 nm from the tile's obstruction, inside the
72 nm that the kit asks beside wide metal.

Attempts
--------

========  ====================================================  ===================================
Build     Change                                                Result
========  ====================================================  ===================================
C1        a logic cell fed only by the sequencer joins its      419 cells joined (37.8 um2); global
          fence, so the multiplexer sits beside the entries     route needed 28 extra iterations
                                                                against 4, 469,566 um of wire
                                                                against 394,711 um, and its design
                                                                repair found 273 slew misses
                                                                against 5; stopped, taken out
C2        the channel's global route capacity halved on M2      0 overflow, wire 394,718 um;
          to M7 beside tiles 14 and 15                          detailed route left 2 markers
                                                                against 6, both at tile 15's west
                                                                edge (scalar[11] on M2,
                                                                lane_sum[966] on M4)
========  ====================================================  ===================================

C1's overflow lay in the FIFO's corner and the fence's south end: the multiplexer's 64 outputs
and the rest of the fence's traffic left through the 2.7 um channel between the FIFO's corner
and tile 15.

Build C2 also carries these flow changes:

- a design repair after global route's second setup repair (2 slew misses mended; the setup
  slack after it was +10.0 ps and the hold slack -8.0 ps, through the budget views);
- the ECO's slew buffers placed at groups of loads within 25 um, where the chooser on B1's
  database gave the read pointer two buffers, one at each group;
- the ECO's second round may add hold and slew buffers and routes them;
- a clock-cell swap stays only where the total negative hold slack does not grow. On B1's
  database the chooser then kept 9 clock swaps in round 1 (B1: 11);
- the ECO routes afresh the nets of the cells beside each new buffer, and the nets of the last
  route's markers against a tile, with a 0.1 um strip along the tile's edge blocked on the
  marker's layer during the route.

ECO of C2
---------

Round 1 chose 282 setup swaps, 7 clock swaps, 146 hold buffers and 50 slew buffers. Its first route
stopped with DRT-1231 on u_spine.hop[13].a[63]'s SE pin. That pin's net (48 loads) was neither
changed nor beside a new buffer. Routed afresh by name (ECO_REROUTE_PINS), the route passed that
point. It started at 1,168 violations, where B1's ECO route started at 2,163 and fell to 10 by its
fourth iteration, and it was at 107 after its twelfth when the session ended and the run was
stopped. The violations lay in the sequencer's fence and the channel beside it (x below 20 um,
y below 40 um), where the neighbours' nets and the marker strips had sent 657 nets to be routed
again. Whether the strips clear the markers was not seen.

Not run
-------

The ECO's second round, the final report, sign-off, flat timing, the view correlation and the
budget comparison were not run on C2. The committed top views are still top-fence-1's. The next
step is to let C2's ECO route finish from its database and read its markers; if the neighbour
reroutes slow the route, keep only the named pins and the marker strips.
