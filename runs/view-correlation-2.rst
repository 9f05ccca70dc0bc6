view-correlation-2: causes of the four classes beyond the tolerance
======================================================================

This run compares the tile's views with the flat netlist at every tile pin on the routed top of
build B1 (runs/tile-budgets-2.rst), to find why four classes stay beyond the 5 ps tolerance. It
read the sign-off databases of both levels (out folders vru_top-s12 and vru_tile-s12b) and the
views of commit 0122fe0. It is a diagnosis: no view was rebuilt.

The same commands as make flat-timing, view-pins and view-correlation were run by hand with those
folders. Flat timing passed in all four sessions. The comparison failed on these classes.

Largest amount, in ps, by which the view times a pin more kindly than flat, over all 16 tiles and
both modes. "Early C" is the same view with the fix of cause 1 written by hand into copies of the
SS and FF views and timed on the same top.

===========  ========  =======  =======  =======  ========  =======  =======  =======
Class        SS setup           SS hold           FF setup           FF hold
-----------  -----------------  ----------------  -----------------  ----------------
(view)       B1        early C  B1       early C  B1        early C  B1       early C
===========  ========  =======  =======  =======  ========  =======  =======  =======
lane inputs  3.2       0.9      5.1      2.1      1.7       0.6      3.0      1.5
node inputs  3.2       0.9      3.5      1.1      1.8       0.7      1.5      0.9
lane sums    3.5       3.5      7.4      5.2      15.0      15.0     2.3      1.3
node sums    0.4       0.4      5.6      3.3      3.7       3.7      2.7      1.6
rst_n        2.9       0.6      1.0      0.1      1.8       0.8      0.1      -0.1
scan_in      19.8      17.7     3.4      0.0      9.4       8.3      1.9      0.4
scan_out     2.5       0.5      2.2      -0.1     1.6       0.5      0.3      -0.7
===========  ========  =======  =======  =======  ========  =======  =======  =======

Worst pins: u_tile_2/lane_valid (lane inputs, SS hold), u_tile_15/lane_sum[31] (SS hold),
u_tile_9/lane_sum_flags[1] (FF setup), u_tile_0/node_sum[27] (SS hold), u_tile_14/scan_in[3] and
u_tile_15/scan_in[2] (setup).

Cause 1: one pin capacitance
----------------------------

The view gives each input one capacitance, taken with the kit's late pin capacitances. The kit's
cells are lighter on the earliest paths: the tile's clk net is 8.58 fF late and 7.32 fF early at
SS. In the flat netlist the top's driver of a tile's clock pin sees about 1.2 fF less in early
analysis. On u_tile_2/lane_valid the early launch reaches the broadcast register 2.3 ps later
through the view, and each buffer of the broadcast, whose tile pins are lumped, adds 0.9 to 1.5
ps more. The clock pin's error also enters every output's hold, which gives node_sum[27] its
5.6 ps.

The fix is to write each input's early and late net capacitance in flow/scripts/abstract_timing.tcl
and put them into the view as rise and fall capacitance ranges (flow/liberty_tables.py, and on to
the budget views in flow/budget_tables.py). Written by hand into copies, it brought every class but
the lane sums and scan_in to 3.3 ps or less. The top's worst slacks through the views did not
change (17.5 ps setup, 12.0 ps hold at SS). The scripts were not changed.

Cause 2: the lane sums' wire inside the tile
--------------------------------------------

The lane sums' output buffers sit inside the tile, away from their pins on the south edge. Their
routes to the pins carry a median of 1,077 ohm (43 of 68 over 1 kohm), where the node sums' carry
117 ohm. The top reads the view's output table at the effective capacitance of its own net, which
is wrong behind that much resistance, and the error's sign changes from net to net:

==========================  ======  ================================  ==========================
Pin                         Corner  Tile alone, top net as a pi model  View's table at the top's
                                                                       effective capacitance
==========================  ======  ================================  ==========================
lane_sum_flags[1], latest   FF      235.6 ps                          224.1 ps (11.5 ps early)
lane_sum[31], earliest      SS      417.3 ps                          419.9 ps (2.6 ps late)
==========================  ======  ================================  ==========================

No table over one load can hold this, so the fix belongs in the tile's flow: the lane sums' output
buffers placed at their pins, as the node sums' are. That needs a new tile build and was not made.

Cause 3: port delays from different registers
---------------------------------------------

The port delays count from the register nearest the mean clock arrival. In the flat netlist the
mean takes in the tiles' 20,336 registers beside the top's 4,458, so the reference register lies
16.3 ps later at SS and 7.6 ps later at FF than through the views. The scan inputs of tiles 14 and
15 are driven from the unit's scan_in ports and carry that whole difference. The top's worst setup
path, res_ready into the result FIFO's clock gate, touches no tile and shows the same gap (+17.5
ps through the views, +1.2 ps flat). This is not a property of the view: the comparison must
launch port paths from one reference in both runs. The top's own sign-off through the views also
counts its port budgets from the top-only reference.

Not run
-------

The fixes of causes 1 to 3 are not in the flow or the checks, and no view was rebuilt. The typical
and budget views were not compared.
