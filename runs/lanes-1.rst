lanes-1: lane count from the first synthesis
============================================

The specification plans about 396,000 placed cells in all and accepts 12 to 16 lanes after the
trial synthesis. The total is LANES x N_tile + N_top, with both counts taken from the trial netlist.

==========================  ========  ========  ==========  ==========  ==========
Counts                      Tile      Top       16 lanes    14 lanes    12 lanes
==========================  ========  ========  ==========  ==========  ==========
Estimate                    24,000    12,000    396,000     348,000     300,000
Synthesized                 18,594    10,653    308,157     270,969     233,781
Placed (taps excluded)      16,481    12,573    276,269     n/a         n/a
==========================  ========  ========  ==========  ==========  ==========

The tile's count is from tile-place-3 (1_2_yosys.v of commit eb0fe69's RTL), and the top's from
its synthesis S2 and placement P7 in top-place-1 (the top's own cells, port buffers included).
Sixteen lanes come nearest 396,000, 88,000 short at synthesis and 120,000 short once placed,
so LANES stays 16 and the five-register stand-in for one-sided tree nodes is not needed. The gap
is not closed by padding or by adding function. The tile count grew with each adder revision
(10,600, 14,500, 16,300 and 18,600 cells), so it is recounted at RTL freeze.
