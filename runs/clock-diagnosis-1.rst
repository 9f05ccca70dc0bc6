clock-diagnosis-1: the top's clock estimates before detailed routing, and the tiles' spread
==========================================================================================

Two causes behind the clock offsets that eco-checks-2 recorded (global route about 58 ps late on
every group, the tiles 17.5 ps before the top's registers on the routed top), measured on the
databases of top-route-3 and top-eco-3 in the build cache. Nothing in the flow was changed: these
are findings and one prototype for the next build of the top. The scripts are in flow/diagnostics/.
Each Tcl script ran in the top's flow environment on two threads:

::

    make -C $FLOW_HOME WORK_HOME=$PWD/build/vru_top FLOW_VARIANT=base \
      DESIGN_CONFIG=$PWD/flow/vru_top/config.mk NUM_CORES=2 \
      run RUN_SCRIPT=$PWD/flow/diagnostics/SCRIPT.tcl RUN_LOG_NAME_STEM=diag_SCRIPT

Layer RC against extraction
---------------------------

``python3 flow/diagnostics/rc_fit.py`` on the final DEF of top-eco-3 and the slow-corner SPEF that
signoff-top-9 extracted from it, against the platform's set_layer_rc values. Per-layer least-squares
fit, resistance in ohm/um and capacitance in fF/um:

::

    clock nets: 215 nets, 6651 um routed
      layer   share    r fit  r setRC   c fit c setRC
      M2      10.9%    30.45    46.23  0.1901  0.1845
      M3      24.2%    31.64    36.33  0.0938  0.1540
      M4      50.0%    17.94    20.31  0.1420  0.1894
      M5      10.7%    18.67    19.30  0.1205  0.1716
      M6       4.1%    11.55    11.86  0.2234  0.1761
      via r 16.26 ohm; cap offset 0.219 fF per net
      setRC / extracted, summed over nets: R 0.894, C 1.259
    signal nets: 15829 nets, 200094 um routed
      M2      34.7%    29.75    46.23  0.1809  0.1845
      M3      39.0%    31.30    36.33  0.1687  0.1540
      M4      14.6%    17.90    20.31  0.1962  0.1894
      M5       5.9%    18.70    19.30  0.1790  0.1716
      M6       3.9%    11.54    11.86  0.2106  0.1761
      M7       1.9%    11.89    12.53  0.2012  0.1470
      via r 17.49 ohm; cap offset -0.035 fF per net
      setRC / extracted, summed over nets: R 0.904, C 0.969

The platform's M2 resistance is 55% above the extracted one, M3's 16% and M4's 13%. The estimate
leaves the vias out, so its summed R ratio understates that. The signal nets' capacitance agrees to
3%, while the clock nets' is 26% below the platform's on M3 to M5: the clock tree's wires run in the
channels and strips with fewer neighbours. The M7 fit of the clock nets (0.0% of their length) is
meaningless and left out.

Global route under fitted resistances
-------------------------------------

flow/diagnostics/grt_rc.tcl reads top-route-3's global-route database, routes it again with the
flow's settings and reports the clock groups (flow/scripts/top_clock_tree.tcl, mean arrival in ps at
SS, tiles with their 183.1 ps inside):

==========================  =========  =========  =========  =========
Estimate                    top        tiles      sequencer  reg_clk
==========================  =========  =========  =========  =========
platform layer RC           629.1      612.4      657.3      601.7
fitted resistances          613.8      598.7      634.4      601.2
fitted R, clock nets' C     410.7      425.3      379.0      563.8
routed top (top-eco-3)      571.5      554.0      590.3      579.5
==========================  =========  =========  =========  =========

The platform row reproduces the flow's own report at global route (629.4 ps for the top). Against
the top's registers, the routed top has the tiles at -17.5 ps, the sequencer at +18.8 ps and reg_clk
at +8.0 ps. Global route with the platform's RC gives -16.7, +28.2 and -27.4 ps; with the fitted
resistances -15.1, +20.6 and -12.6 ps. The fitted resistances take 15 of the 58 ps of common
offset away and halve the errors on the sequencer and reg_clk, which the hold repair at global route
acts on. The clock nets' capacitance, applied to every net since estimate_parasitics has one value
per layer, overshoots by some 160 ps and is no fix. What remains of the offset (about 42 ps) is the
clock nets' lower capacitance and the difference between global and detailed routes, which this
run does not separate.

The tiles' spread at the clock tree
-----------------------------------

flow/diagnostics/tile_clock_paths.tcl traces each tile's clock pin back to the clk port on
top-route-3's clock-tree database (pin arrival at SS in ps, clock buffers on the path):

::

    u_tile_0 402.2 9    u_tile_4 415.8 11   u_tile_8  398.4 9    u_tile_12 414.3 10
    u_tile_1 386.2 8    u_tile_5 390.0 10   u_tile_9  431.3 10   u_tile_13 434.8 12
    u_tile_2 394.5 9    u_tile_6 420.9 11   u_tile_10 390.8 9    u_tile_14 407.0 10
    u_tile_3 397.8 10   u_tile_7 370.4 8    u_tile_11 442.7 12   u_tile_15 415.5 10

The tiles lie 72 ps apart at the clock tree stage, and 84 ps apart on the routed top (514.1 to 598.5
ps with their 183.1 ps inside, eco-checks-2). Each leaf of the tiles' tree drives two tiles, two of
the register leaf buffers that the flow's register-tap step (flow/scripts/top_register_taps.tcl)
hangs on it after the tree is built, and on some leaves a delay buffer towards further tiles. The
tree builder put delay buffers on the branches of tiles 11 and 13 (two, after their leaf), 3 and 5
(two, after their leaf) and 4 and 6 (four, before their leaf), and none on those of tiles 7 and 1.
The register taps are not the cause: with their 16 inputs taken off the tiles' leaf nets
(flow/diagnostics/tile_clock_taps.tcl) the tiles move 11 ps earlier together and still lie 72 ps
apart (540.9 to 613.3 ps). The spread is the tree builder's own balance of the tiles' tree.

The budget misses of the routed top sit on the tiles at the ends of that spread (tile-budgets in
eco-checks-2): the latest inputs on u_tile_7 and u_tile_15, the earliest-required outputs of
u_tile_7, and the earliest inputs on the late tiles u_tile_11 and u_tile_13.

Prototype: flow/diagnostics/tile_clock_balance.tcl, on the same database, hangs a late tile above
the delay buffers that drive it and gives an early tile a buffer of its own before its clock pin,
sized to come nearest the top registers' mean (585.5 ps). Seven buffers and three moves took the
spread from 553.6 to 625.8 ps down to 569.8 to 614.7 ps, with the estimated setup (+12.4 to
+12.6 ps) and hold (+0.5 ps) unchanged:

::

    before: top mean 585.5, tiles 553.6 to 625.8 (mean 590.2), setup 12.4 hold 0.5
      u_tile_7: BUFx4_ASAP7_75t_L, 553.6 -> 577.2
      u_tile_11: above delaybuf_47_clk, 625.8 -> 587.3
      u_tile_13: above delaybuf_47_clk, 617.9 -> 591.5
      u_tile_13: above delaybuf_46_clk, 591.5 -> 577.5
      u_tile_13: BUFx12f_ASAP7_75t_L, 577.5 -> 605.2
    after: top mean 585.2, tiles 569.8 to 614.7 (mean 593.6), setup 12.6 hold 0.5

A buffer before a tile's clock pin adds at least about 17 ps, since the pin's load is large, so the
prototype cannot place a tile finer than that, and it moves only the delay buffers that drive a tile
directly. A tree of the tiles' own, balanced at their clock pins by the flow, is the cleaner fix. Not
done: either fix in the flow, and a build through routing to see the spread on the routed top.
