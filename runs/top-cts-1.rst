top-cts-1: scan, clock tree and a global route of the top
=========================================================

The top was taken on from placement with 4 threads and two corners from the clock tree on (the
tile's slow and fast views). It reached the clock tree but not a routed database.

====  ================  ==========  ==========  ==========  ===========  ===============================
Run   Stage             WNS ps      TNS ps      Hold ps     Overflow     Change
====  ================  ==========  ==========  ==========  ===========  ===============================
C1    clock tree        +10.0       0           -409.7      -            first tree, no scan
C3    clock tree        -34.1       -           -1,371.7    -            scan swap, reg_clk delayed
C5    clock tree        +2.1        0           -70.5       -            chains from the top's flops first
G5    global route      -           -           -           37,657       tile links across the tiles
R7    clock tree        -732.9      -           -141.6      -            tile chains joined row by row
R8    clock tree        -24.6       -129.8      -134.3      -            top's own chains only
G9    global route      -           -           -           30,745       layer derating 0.05
====  ================  ==========  ==========  ==========  ===========  ===============================

C1: the tree builder put the tiles and the clock gates on a macro tree and balanced the register
tree against the tiles' insertion delay, to within about 60 ps across the tile boundary. reg_clk,
built alone, reached its registers 470 ps before clk reached its own, and the hold of reg_clk to
clk paths failed by 410 ps. top_clock_balance.tcl now delays reg_clk at its port by a chain of
BUFx4 until its mean arrival meets clk's (21 buffers, within 5 ps).

C3: the hold of the 38 reg_clk flip-flops' scan enables failed by 1,372 ps. The flow SDC's hold
multicycle from scan_en counted launch (clk) cycles, which on a reg_clk capture put the check 8.9 ns
after launch. The flow SDC now counts both multicycles in capture cycles (-end).

G5 and R7: a tile has its scan inputs on its west edge and its outputs on its east edge. Chains that
joined the four chains of one tile crossed the tile, where only M7 is free, and the global route
overflowed. Chains that joined tile chain i of the eight tiles of a row left links of up to 500 um
from the last top flip-flop to the row's first tile, unbuffered because no slew limit applies at a
tile pin; setup failed by 733 ps and hold repair ran out of buffers (RSZ-0060). The committed flow
stitches the top's own 4,496 scan flip-flops into eight chains on clk and one on reg_clk and leaves
the 64 tile chains unjoined, with their scan inputs tied low as in the RTL.

R8 and G9: with the top's own chains alone, the tree leaves setup at -24.6 ps (four sequencer
endpoints behind elem_valid) and hold at -134.3 ps on scan inputs of sequencer flip-flops, where the
repair stopped (RSZ-0064). Global routing still overflows, 20,000 of the 30,745 in and beside the
5.76 um middle channel, which carries the south row's element registers, the level-1 hop registers
and the north tiles' lane_sum, node_a and node_b pins, and spills over the tiles. A taller middle
channel would break the specification's limit of 10 um for channels, so the next attempt must move
registers or pins out of it instead.

Not run: detailed routing, fill, GDS and the sign-off of the top. The top's placement with scan
(make top-place on commit df97c93) gives WNS -20.7 ps, TNS -33.8 ps at 3 endpoints, all from
elem_valid into the sequencer's in-range mask.
