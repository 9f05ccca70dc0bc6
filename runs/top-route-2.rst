top-route-2: the top rebuilt with register taps, the new grid and the new scan stitch
=======================================================================================

The tile and the top were rebuilt from an empty build folder on commit 7512ea2: the tile with
``make tile-final CORES=8`` (synthesis to GDS in 48 minutes), the top with ``make top-final
CORES=12`` (tile views to GDS in 1 hour 53 minutes, 86 minutes of it in detailed routing). The tile
came out as before: its sign-off run on this build (``signoff run signoff/vru_tile.toml -j 3``)
gave SIGNOFF PASS with the figures of signoff-tile-3 (setup +27.9 ps, hold +9.0 ps, 2,023.9 um2).

What changed in the top's flow since top-route-1 (commits 606f9da, 3d88d74, 7512ea2): the
registers that no clock gate drives get leaf buffers of their own beside them
(flow/scripts/top_register_taps.tcl), the lockup latches are clocked from their tiles' clock
nets, the grid has M7 straps under the M9 straps and M8 pairs, with vias layer by layer, the scan
stitch deals each region's flip-flops to its chains from east to west and buffers every scan_in
port, the flow holds slew to 290 ps, and nets that carried an instance's name are renamed before
the final database is written.

Placement: setup +35.5 ps, TNS 0, 12,731 cells of the top's own (2,245.2 um2, 10.5% of the core
outside the tiles).

Clock tree (flow log 4_1_cts.log):

    Register taps: 170 free-running sinks, 62 buffers that clock only them, 29 nets that clock gates or tiles
    Register taps: 38 groups of at most 16 registers, and 16 groups of latches on their tiles' clocks
    Register taps, round 2: target 584.5 ps, groups from -8.5 to +7.9 ps
    Register taps: 38 leaf buffers and 157 delay stages
    Delayed reg_clk by 21 buffers: clk 583.3 ps, reg_clk 582.6 ps
    [INFO RSZ-0032] Inserted 28 hold buffers.
    Hold mend, round 2: 121 endpoints under 12 ps, 117 buffers, worst hold now 9.1 ps
    Worst setup slack 3.9 ps, worst hold slack 4.8 ps

The new leaves cut the hold buffers after the tree from 11,172 (top-route-1) to 1,143.

Global route: no overflow (0 on every layer, 12.15% of the resources used), 375,887 um of wire;
repair inserted 131 hold buffers. Setup -36.7 ps at global route, on enable paths into the
spine's clock gates, whose clock pins sit 220 ps ahead of the next-beat registers that drive them:

    u_spine.element_port[0].u_gate.gate/ENA (ICGx2_ASAP7_75t_L) 1293.9 1330.5  -36.7 (VIOLATED)
    u_spine.lane_last$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)         1380.3 1399.6  -19.3 (VIOLATED)

Detailed routing converged in ten iterations, without a violation left:

    [INFO DRT-0199]   Number of violations = 7910.
    [INFO DRT-0199]   Number of violations = 1271.
    [INFO DRT-0199]   Number of violations = 862.
    [INFO DRT-0199]   Number of violations = 86.
    [INFO DRT-0199]   Number of violations = 19.
    [INFO DRT-0199]   Number of violations = 13.
    [INFO DRT-0199]   Number of violations = 13.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 339719 um.
    Total number of vias = 218020.

The flow's final report on its extracted parasitics: setup +7.1 ps at the slow corner (worst at
u_tile_8/node_b[54]), hold -16.1 ps at the slow corner and -5.5 ps at the fast corner, both on
the flag register (u_sequencer.flag_event[0] to u_regs.flags[0], a path from clk to reg_clk that
carries the 30 ps allowance between the two clock ports). Its sign-off run is signoff-top-3, and
the ECO that followed is top-eco-1.
