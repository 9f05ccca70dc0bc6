Erfurt-VRU integration notes
============================

vru_top is a hard block of 561.168 x 153.6 um. It holds sixteen copies of the lane tile vru_tile in
two rows of eight, with the spine in the strips between and beside the rows and the control logic in
a west region of 11.664 um. You place it as one macro in the vector core. The behaviour at its ports
is specified in the Erfurt-VRU interface, and its floorplan and clocking in the Erfurt-VRU plan.
These notes give what you need beyond that to place, connect, clock and test the unit.

Each figure names the run that measured it, and the runs are recorded in runs/. Pin positions, bands
and supplies were measured on the final database of the top and on the tile abstract that the run
signoff-top-5 read. The outline, pins, bands and grid are frozen, and the tops of signoff-top-6 to
signoff-top-9 keep them. Release 1.0 (commit 7cbd085, doc/release.rst) rebuilt both levels from a
clean checkout to the same databases and gave SIGNOFF PASS with the release bars on both
(release-build-3).

Outline and layers
------------------

The tiles stand in R0, in columns 68.688 um apart. Column c (0 to 7 from the west) holds tile 14-2c
in the north row and tile 15-2c in the south row, as in the Erfurt-VRU plan, section Floorplan.

============================  ================================================================
Item                          Value
============================  ================================================================
Die                           561.168 x 153.6 um (86,195.4 um\ :sup:`2`)
Core                          1.08 um inside the die, 559.008 x 151.2 um
Tile of column c              x from 11.664 + 68.688c, y from 86.4 (north row) or 17.28 (south row)
Signal routing                M1 to M7 (M1 to M6 inside the tiles)
Supply routing                M7, M8 and M9, with the supply pins on M9
============================  ================================================================

The unit uses every layer up to M9. The only space left for your routes over it is the M6 bands
described in `M6 bands`_.

Pins
----

Pins of the top
~~~~~~~~~~~~~~~

The signal pins are rectangles at the die edge. The west pins are on M4, 0.24 x 0.024 um at x = 0.
They stand 0.576 um apart, with six steps of 0.528 um. Within a bus, bit 0 is the northernmost pin.
The table lists them from south to north.

==================  ===  ========================================
Pins                Dir  y, highest bit to bit 0 (um)
==================  ===  ========================================
res_value[63:0]     out  1.356 to 37.596
res_flags[2:0]      out  38.172 to 39.324
res_tag[7:0]        out  39.900 to 43.932
res_ready           in   44.508
res_valid           out  45.084
cmd_scalar[63:0]    in   45.612 to 81.852
cmd_tag[7:0]        in   82.428 to 86.460
cmd_length[8:0]     in   87.036 to 91.644
cmd_ready           out  92.220
cmd_valid           in   92.796
rst_n               in   93.372
clk                 in   93.948
reg_clk             in   94.524
reg_rst_n           in   95.100
irq                 out  95.628
s_axi_rresp[1:0]    out  96.204 to 96.780
s_axi_rdata[31:0]   out  97.356 to 115.212
s_axi_rvalid        out  115.788
s_axi_arready       out  116.364
s_axi_bresp[1:0]    out  116.940 to 117.516
s_axi_bvalid        out  118.092
s_axi_wready        out  118.668
s_axi_awready       out  119.244
s_axi_rready        in   119.820
s_axi_araddr[7:0]   in   120.396 to 124.380
s_axi_arvalid       in   124.956
s_axi_bready        in   125.532
s_axi_wstrb[3:0]    in   126.108 to 127.836
s_axi_wdata[31:0]   in   128.412 to 146.220
s_axi_wvalid        in   146.796
s_axi_awaddr[7:0]   in   147.372 to 151.404
s_axi_awvalid       in   151.980
==================  ===  ========================================

The north pins are 0.24 um deep at y = 153.6. elem_valid (x 5.628) and elem_ready (x 6.012) are on
M5 above the west region. The elements of each lane enter above its column, with bit 0 at the west.
A lane in the north row has its pins on M5 (0.024 um wide), each directly above the tile's
lane_data or lane_active pin. A lane in the south row has its pins on M7 (0.032 um wide), about
0.4 um east of the north lane's. elem_mask[l] stands among the data pins of lane l, above the tile's
lane_active pin.

======  =====  =====  ===================================  =============
Column  Lane   Layer  elem_data, bit 0 to bit 63 (x, um)   elem_mask (x)
======  =====  =====  ===================================  =============
0       14     M5     13.164 to 71.580                     40.956
0       15     M7     13.584 to 72.016                     41.360
1       12     M5     81.852 to 140.268                    109.644
1       13     M7     82.256 to 140.688                    110.032
2       10     M5     150.540 to 208.956                   178.332
2       11     M7     150.928 to 209.360                   178.768
3       8      M5     219.228 to 277.644                   247.020
3       9      M7     219.664 to 278.032                   247.440
4       6      M5     287.916 to 346.332                   315.708
4       7      M7     288.336 to 346.768                   316.112
5       4      M5     356.604 to 415.020                   384.396
5       5      M7     357.008 to 415.440                   384.784
6       2      M5     425.292 to 483.708                   453.084
6       3      M7     425.680 to 484.112                   453.520
7       0      M5     493.980 to 552.396                   521.772
7       1      M7     494.416 to 552.784                   522.192
======  =====  =====  ===================================  =============

Lane l carries elem_data[64l+63:64l]. The bits of a lane are 0.77 to 0.90 um apart, with a gap of
about 6.6 um between bits 31 and 32, where the tile has its clock, reset and control pins.

The south pins are on M5, 0.024 x 0.24 um at y = 0. They are the scan pins:

=============  ===  ====================================
Pins           Dir  x (um)
=============  ===  ====================================
scan_in[8]     in   5.052
scan_out[8]    out  5.244
scan_out[7:0]  out  6.780 (bit 7) to 5.436 (bit 0)
scan_in[7:0]   in   8.604 (bit 7) to 7.260 (bit 0)
scan_en        in   282.780
=============  ===  ====================================

The top LEF in the hand-off set carries the same pins.

Pins of the tile
~~~~~~~~~~~~~~~~

The tile is 61.44 um square. Its signal pins are 0.24 um deep, on M5 (0.024 um wide) on the north and
south edges and on M4 (0.024 um high) on the west and east edges. Positions are from the tile's lower
left corner.

============================  ===  =====  =====  ==================================================
Pins                          Dir  Edge   Layer  Position (um)
============================  ===  =====  =====  ==================================================
lane_data[63:0]               in   north  M5     x 1.500 (bit 0) to 59.916 (bit 63)
lane_valid                    in   north  M5     x 28.332
lane_active                   in   north  M5     x 29.292
lane_last                     in   north  M5     x 30.252
clk                           in   north  M5     x 31.212
rst_n                         in   north  M5     x 32.172
scan_en                       in   north  M5     x 33.132
lane_sum[63:0]                out  south  M5     x 1.164 (bit 0) to 59.580 (bit 63)
node_a[63:0]                  in   south  M5     x 1.356 (bit 0) to 59.820 (bit 63)
node_b[63:0]                  in   south  M5     x 1.548 (bit 0) to 60.012 (bit 63)
node_sum[63:0]                out  south  M5     x 1.740 (bit 0) to 60.204 (bit 63)
node_valid                    in   south  M5     x 25.644
node_flags[2:0]               in   south  M5     x 25.836 (bit 0) to 26.220 (bit 2)
lane_sum_valid                out  south  M5     x 26.412
lane_sum_flags[2:0]           out  south  M5     x 26.604 (bit 0) to 26.988 (bit 2)
node_sum_valid                out  south  M5     x 27.180
node_sum_flags[2:0]           out  south  M5     x 27.372 (bit 0) to 27.756 (bit 2)
scan_in[3:0]                  in   west   M4     y 8.460, 23.244, 38.028, 52.812 (bits 0 to 3)
scan_out[3:0]                 out  east   M4     y 8.460, 23.244, 38.028, 52.812 (bits 0 to 3)
============================  ===  =====  =====  ==================================================

On the south edge, bit i of lane_sum, node_a, node_b and node_sum stand side by side, 0.192 um
apart, so that each spine register lies under its pins. The abstract obstructs M1 to M5 over the
whole tile and M6 outside its bands, and leaves M7 and above free for the top.

M6 bands
--------

The unit keeps a third of the M6 tracks free for the core's register-file buses. The free tracks
form 80 bands that run unbroken from the west edge to the east edge of the die, over the tiles and
the channels alike. M6 is horizontal, with its tracks every 64 nm from y = 0.016 um.

==========================  ===========================================================
Item                        Value
==========================  ===========================================================
Band period                 1.92 um (30 tracks)
Band width                  0.64 um (10 tracks)
Band n, for n = 0 to 79     y from 1.264 + 1.92n to 1.904 + 1.92n um
Tracks in band n            y = 1.296 + 1.92n + 0.064k um, for k = 0 to 9
First and last band         1.264 to 1.904 um, and 152.944 to 153.584 um
Extent                      x from 0 to 561.168 um
Free tracks                 800 of 2,400 (33.3%)
==========================  ===========================================================

The band edges lie midway between tracks, so a wire on the track next to a band keeps its spacing to
a wire inside the band. The bands of the tile abstract start at 1.264 um in the tile, and both tile
rows stand at multiples of 1.92 um, so the tiles continue the top's bands.

Outside the bands you must treat M6 as blocked over the whole die. Inside the tiles it holds the
tiles' routes and their supply straps. Between the tiles it holds the top's supply straps (VDD and
VSS of 0.288 um, a pair every 5.76 um, and short pieces in the column channels) and the top's own M6
routes. The top's database carries an M6 routing obstruction on each band, which kept its router
out of them.

===========================  ==============================  =============
Region                       Top M6 signal routes (um)       Run
===========================  ==============================  =============
South strip                  10,911                          signoff-top-5
Middle channel               4,802                           signoff-top-5
North strip                  360                             signoff-top-5
West region                  30                              signoff-top-5
Column channels              19                              signoff-top-5
In a band                    0                               signoff-top-5
===========================  ==============================  =============

No supply shape on M6, and no via to or from M6, lies in a band.

Supplies and IR drop
--------------------

The top's supply pins are 17 VDD and 17 VSS stripes on M9, each 1.6 um wide, running north and south
from y = 1.071 to 152.289 um. Each pair repeats every 34.344 um.

======  =============================================  ==========================
Net     Stripe k, for k = 0 to 16 (x, um)              Supply points (x, y in um)
======  =============================================  ==========================
VDD     5.24 + 34.344k to 6.84 + 34.344k               6.84 + 34.344k at y 25, 75, 125
VSS     7.64 + 34.344k to 9.24 + 34.344k               9.24 + 34.344k at y 25, 75, 125
======  =============================================  ==========================

Sign-off feeds each net at these 51 points on M9 (the top's sign-off configuration, section power)
and treats them as ideal supplies. Your grid must therefore connect to every stripe, and its own drop
to these points comes on top of the figures below.

The tile's supply pins are its M6 straps, 0.288 um high from x = 1.08 to 60.318 um. VDD has 11
straps at y = 2.208 + 5.76n um (n = 0 to 10) and VSS 10 at y = 2.592 + 5.76n um (n = 0 to 9), each
figure the strap's lower edge. The top drops vias onto them from its M7 straps.

The 3% static IR-drop limit is shared between the levels, because their drops add. The tile may drop
1% and the top 2%.

=========  =======  =================  =================  ===================================
Level      Share    VDD                VSS                Run
=========  =======  =================  =================  ===================================
Tile       1%       0.236% (1.65 mV)   0.294% (2.06 mV)   signoff-tile-3
Top        2%       1.452% (10.2 mV)   1.726% (12.1 mV)   signoff-top-9
Both       3%       1.69%              2.02%              make check-layout-top, on the reports
                                                          of signoff-tile-5 and signoff-top-8
=========  =======  =================  =================  ===================================

The top's worst VDD drop is at the clock buffer delaybuf_47_clk (146.718, 78.57 um) and its worst
VSS drop at delaybuf_45_clk (146.88, 16.74 um). In the testbench's workload run the unit draws
76.0 mW at TT, 65.0 mW of it in the tiles (signoff-top-9).

Clocks
------

clk runs at 889 ps. reg_clk is clk divided by two outside the unit, so its rising edges fall on rising
edges of clk. You must deliver it to its port within 30 ps of clk's edge at the clk port, early or
late (Erfurt-VRU interface, section Integration). The constraints of both modes add these 30 ps to the
uncertainty between the two clocks, which gives 57 ps for setup and 38 ps for hold. In shift mode
both ports run at 10 ns with their rising edges together, under the same 30 ps.

The clock trees start at the ports. The port budgets count from the mean arrival of each clock at the
unit's registers, so when you balance your tree you can treat each clock port as a sink with the
insertion delay below. The unit delays reg_clk after its port so that it arrives with clk at the slow
corner. At the typical and fast corners it arrives earlier than clk, and sign-off times the paths
between the domains with these arrivals.

================================  ==========  ==========  ==========  =============
Mean arrival at the registers     SS (ps)     TT (ps)     FF (ps)     Run
================================  ==========  ==========  ==========  =============
clk                               572.8       453.1       386.5       signoff-top-9
reg_clk                           579.5       429.4       339.6       signoff-top-9
================================  ==========  ==========  ==========  =============

The figures are those of func mode, and shift mode gives the same. The sign-off report names them
clock_arrival_CLOCK_MODE_CORNER_ns, and clock_latency_ns is the largest of them.

=====================================================  ==========================  =============
Figure                                                 Value                       Run
=====================================================  ==========================  =============
Port registers of clk, furthest from the mean          38.5 ps at FF (at most      signoff-top-9
                                                       44.45 ps)
Port registers of reg_clk, furthest from the mean      1.2 ps at SS                signoff-top-9
Skew over all registers                                196.0 ps                    signoff-top-9
Slew at the clock pins                                 40.0 ps at TT (at most 60)  signoff-top-9
=====================================================  ==========================  =============

Resets
------

rst_n resets the clk domain and reg_rst_n the register domain. Both are synchronous and active low,
and each is timed as an input of its clock (see `Port budgets`_). Drive each from a flip-flop on its
own clock. The unit does not synchronize them, because the raw pin feeds the D inputs of the port
ready and valid flip-flops as well as the first reset register.

A reset of a single edge of its clock is complete. The Erfurt-VRU interface gives the effects of a
reset of any length in section Resets, and the cases of a short pulse and of the two resets together
in section Requests that meet. At power-up the flip-flops hold unknown values. The four-state reset
check (make reset-x) holds both resets low for eight clk cycles and finds every control output known
once eight more cycles have passed, so hold both low for at least eight clk cycles at power-up.

The order between the resets is free. They may be asserted and released together or one after the
other, and either domain may be reset while the other runs. A reset of the register domain clears
CTRL, so software must set CTRL.ENABLE again before the unit takes a command. Reset your register
file and issue logic with rst_n, and your AXI4-Lite master with reg_rst_n (Erfurt-VRU interface,
section Integration).

Port budgets
------------

A budget is the delay outside the unit, counted from the mean clock arrival at the unit's registers,
in both directions. The minimum delay is 0. Each input is driven by BUFx4_ASAP7_75t_L and each output
drives 5 fF. The timing derate is 5% on cells and nets. The budgets come from
constraints/vru_top_func.sdc and constraints/vru_top_shift.sdc.

=====================================  =======  ============  ================
Ports                                  Clock    func (ps)     shift (ps)
=====================================  =======  ============  ================
elem_*                                 clk      356           2,000
cmd_*                                  clk      489           2,000
res_*                                  clk      400           2,000
rst_n                                  clk      445           2,000
s_axi_*, irq, reg_rst_n                reg_clk  890           2,000
scan_in[7:0], scan_out[7:0]            clk      445           2,000
scan_in[8], scan_out[8]                reg_clk  890           2,000
scan_en                                clk      held at 0     held at 1
=====================================  =======  ============  ================

In func mode clk has a period of 889 ps and reg_clk 1,778 ps. In shift mode both have 10 ns.

For reference, the tile's flow constraints (constraints/vru_tile_flow.sdc) set these budgets on clk
at 889 ps, counted from the mean clock arrival at the tile's registers, with the same drive, load and
derate. An input arrives between its earliest and latest budget after that edge; an output is valid
no later than the period less its latest budget, and holds until its earliest budget has passed.

======================================  ===  ===========  =============  ===================================
Tile ports                              Dir  Latest (ps)  Earliest (ps)  Reason
======================================  ===  ===========  =============  ===================================
lane_data, lane_active                  in   150          -20            element port register beside the
                                                                         north pins
lane_valid, lane_last                   in   500          -20            broadcast across the die
node_valid, node_a, node_b, node_flags  in   140          -20            hop register beside the south pins
rst_n                                   in   250          -20            reset register beside the tile
scan_in                                 in   100          0              latch or flip-flop before it on the
                                                                         chain
scan_en                                 in   400          0              broadcast, setup over 11 cycles
lane_sum*, node_sum*                    out  450          50             hop register up to three columns
                                                                         away, clocked with the tile
scan_out                                out  450          0              next tile's scan input
======================================  ===  ===========  =============  ===================================

In shift, at 10 ns, scan_in and scan_out have a latest budget of 5.5 ns, since a lockup latch of the
top that opens at the falling edge passes each link between tiles, and every other port 2 ns.

Scan
----

Every flip-flop is a scan flip-flop, and every clock gate opens while scan_en is 1. The unit has nine
chains. Chains 0 to 7 run on clk and chain 8 on reg_clk. Chains 0 to 3 pass the north row and chains
4 to 7 the south row. Chain k enters at scan_in[k], passes tile chain k mod 4 of each tile of its row
from west to east, and returns west through the top's flip-flops to scan_out[k]. A lockup latch (DLLx1,
transparent while clk is low) follows each tile on a chain, which gives 8 latches on each clk chain
and 64 in all.

=======  =======  ===========  =======  ==============================
Chain    Clock    Flip-flops   Latches  scan_out against scan_in
=======  =======  ===========  =======  ==============================
0        clk      3,145        8        inverted
1        clk      3,157        8        inverted
2        clk      3,155        8        inverted
3        clk      3,156        8        same
4        clk      3,039        8        inverted
5        clk      3,048        8        same
6        clk      3,047        8        inverted
7        clk      3,047        8        inverted
8        reg_clk  38           0        same
=======  =======  ===========  =======  ==============================

The chains hold all 24,896 storage cells of the unit. The figures come from the scan shift check
(make scan-shift-top) on the final netlists of signoff-top-5, which also shifts a random sequence
through all chains at once and finds every output as expected.

You shift at 100 MHz, with both clocks at 10 ns and their rising edges together, and scan_en at 1.
The shift budgets are 2 ns on every port (see `Port budgets`_). Sign-off holds scan_en at a constant
in each mode (0 in func, 1 in shift), so no sign-off check times a change of scan_en. The flows of
both levels time it instead against the clk edge eleven cycles (9.78 ns) after the edge that launches
it, with a budget of 445 ps at the top, and hold it at the launching edge. A change of scan_en
that meets the 445 ps budget is therefore in place for the next edge at the shift period. Hold scan_en
at 0 outside scan test.

Hand-off views
--------------

You build the hand-off set with make handoff, which copies or writes each view from the final
databases into a folder of its kind under build/handoff/ (gds, lef, lib, netlist, spef and sdc). The
manifest stands in build/handoff/ itself.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - View
     - Files
     - Built from
   * - GDS
     - vru_tile.gds, vru_top.gds
     - The final layout of each level. The top's GDS has the tile's GDS merged in.
   * - LEF
     - vru_tile.lef, vru_top.lef
     - An abstract of each level's final database, with the pins listed in `Pins`_. It blocks every
       layer that the level uses over its whole outline, except the M6 bands, which it leaves free.
   * - Liberty
     - vru_tile_CORNER.lib, vru_top_CORNER.lib, for SS, TT and FF
     - One file for each corner, each written in a session that has loaded that corner alone, from
       the final database and the flow's extracted parasitics, with the flow constraints less their
       port drivers. Each view carries its level's setup and hold checks with the 5% derate, over
       data slew and clock slew, and two clock-to-output arcs for each output, conditioned on the
       level of the related clock, for the latest and the earliest delay. Your timing derates the
       clock-to-output arcs. An input of the tile's view, clk included, has the late capacitance
       of its net and, as a rise and fall capacitance range, the early one beside it, which is
       smaller because the kit's cells take less for the earliest paths. In the top's view the
       AXI4-Lite ports and scan_in[8] and scan_out[8] are related to reg_clk and the other ports
       to clk. Keep scan_en's multicycle of eleven cycles in your constraints, since its arcs are
       single-cycle.
   * - Netlist
     - vru_tile.v, vru_top.v
     - The final netlist of each level as sign-off writes it, with the scan chains and without
       power pins.
   * - SPEF
     - vru_tile_CORNER.spef, vru_top_CORNER.spef
     - One file for each corner, as sign-off extracts the final database. The kit has one set of RC
       rules, so the three files of a level are the same.
   * - SDC
     - vru_tile_MODE.sdc, vru_top_MODE.sdc, for func and shift
     - The sign-off constraints of each level, copied from constraints/.
   * - Manifest
     - manifest.txt
     - Every file of the set with its size and SHA-256 checksum, and notes on how the views were
       made.

The SDC files take the mean clock arrival from the procedure at_mean_arrival, which the sign-off
command's SDC library provides. Where you read them without that library, replace its result with
the arrivals given in `Clocks`_.

Open items
----------

Both levels pass sign-off with the release bars in the clean build of release 1.0, and the flat
timing of both levels passes in func and shift at SS and FF on the same databases
(release-build-3). These items are open. None stands in the pending list of sign-off, which does
not measure them.

.. list-table::
   :header-rows: 1
   :widths: 60 25 15

   * - Item
     - Figure
     - Run
   * - The tile's view times three classes of boundary path more than 5 ps more kindly than the flat
       netlist: the lane sums' hold at SS and setup at FF, and the scan inputs fed from the unit's
       ports.
     - 7.8, 10.3 and 11.9 ps
     - release-build-3
   * - The top does not meet the tile's port budgets, which are to be set anew and the tile closed
       against them again.
     - node inputs up to 323 ps against 100 ps
     - release-build-3
   * - The tiles are clocked earlier than the top's registers, and the clock estimates before
       detailed routing do not foresee it exactly.
     - 17.5 ps early at SS
     - eco-checks-2
   * - In release 1.0 the sequencer and the result FIFO lie partly in the south strip under column
       0, outside the west region. The flow after it fences them (commit 085fab8), with the FIFO in
       the south-west corner.
     - fenced after release 1.0
     - top-fence-1
   * - The top's DRC ran on the share of windows that sign-off samples, and the other windows were
       not checked.
     - sampled windows only
     - signoff-top-6
