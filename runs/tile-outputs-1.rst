tile-outputs-1: the tile's output port buffers at their pins
============================================================

view-correlation-2 traced the lane sums' largest differences between the tile's view and the flat
netlist (up to 15.0 ps at FF setup and 7.4 ps at SS hold) to the wire between each lane sum's
output buffer and its pin. This run finds why those buffers stood inside the tile, places every
output port buffer beside its pin in the tile's flow, and rebuilds and signs off the tile.

Cause
-----

Port buffering inserts the output buffers before global placement, and the placer puts them where
the wire length is least. A node sum's buffer sits between two nets of two pins each, the register's
inverter on one side and the fixed pin on the other, and it was pulled to the pin. A lane sum's
buffer shares its input net with the four accumulator registers and the hold register, since the
adder's result feeds them as well as the port. Any place between that net's box and the pin gives
the same length, and the placer left each buffer at the south side of the box, 17 to 40 um (a median
34 um) from its pin, counted along x and y. The legalizer and the later stages kept them there
(output275 of lane_sum_flags[1] at 37.7, 26.6 um after global placement and 36.8, 26.7 um on the
routed tile, for its pin at 26.8, 0.1 um).
lane_sum_valid, whose inverter drives the buffer alone, stood beside its pin like the node sums'.

The tile's view builds each output's arcs with a lumped load at the pin, so the 1 kohm of route
behind the buffer lay outside the arcs, where no table over one load can describe it.

Fix
---

A step before the repair at placement (flow/scripts/port_buffers.tcl, PRE_RESIZE_TCL in the tile's
config.mk) moves every output port's buffer to the core edge beside its pin, and the legalizer then
places it in the nearest free sites:

    Moved 140 output port buffers beside their pins, by a median 14.3 um and at most 39.6 um

On the routed tile the buffers stand a median 1.6 um (lane sums) and 2.0 um (node sums) from their
pins, at most 3.8 um. The wire from the register's inverter to the buffer now lies inside the tile's
arcs, and the buffer drives the pin directly. The register's inverter (INVx1) now drives that wire,
which made the worst lane sum path (lane_sum[6] at SS) 26.6 ps longer, with 136.3 ps of slack left.

The run
-------

Both builds ran make tile-final with 6 threads. The first, of the unchanged flow (commit 7418371) in
an empty cache, repeated build B1's tile exactly: the same final netlist and SPEF, and the same
figures. The second, with the fix, ran every stage again, since config.mk changed, in 22 minutes
from synthesis to GDS. Global placement was the same in both. The script's comment was reworded
after this build; its commands are the ones that ran. Detailed routing ended with 0 violations. The
views were written from the new database (make -C flow/vru_top views, and the tile's copies in
build/handoff) but not committed.

Resistance of the route from each output buffer to its pin, from the flow's SPEF of the routed tile
(6_final.spef). Sign-off's SS extraction gives the same figures for both.

================  ===============================  ===============================
Outputs           B1 (before)                      This run (after)
================  ===============================  ===============================
lane sums (68)    median 1,077 ohm, at most 1,452  median 98 ohm, at most 180
                  43 over 1 kohm, 67 over 500 ohm  none over 500 ohm
node sums (68)    median 117 ohm, at most 406      median 116 ohm, at most 212
scan_out (4)      median 116 ohm, at most 247      median 74 ohm, at most 159
================  ===============================  ===============================

The route from the lane sums' inverters to their buffers rose from a median 244 to 1,385 ohm, which
is the same wire moved inside the arcs.

Slack of the tile. The first four rows are the flow's final report on extracted parasitics (flow
constraints), the next two the worst path to the named ports in the same setting, and the rest are
sign-off's (B1: build/signoff/vru_tile-s12b; this run: build/signoff/vru_tile-out).

==================================  ==========================  ==========================
Figure                              B1 (before)                 This run (after)
==================================  ==========================  ==========================
setup WNS at SS, flow               +19.8 ps                    +27.7 ps
hold WNS at FF, flow                +8.8 ps                     +9.3 ps
setup WNS at FF, flow               +179.3 ps                   +182.2 ps
hold WNS at SS, flow                +31.6 ps                    +32.3 ps
lane sums, setup SS and hold FF     +163.7 and +10.4 ps         +136.3 and +17.1 ps
node sums, setup SS and hold FF     +236.2 and +8.8 ps          +222.1 and +10.5 ps
sign-off setup at SS (func)         +19.8 ps                    +29.9 ps
sign-off hold at FF (func)          +8.4 ps                     +7.1 ps
placed cells and cell area          17,793, 2,049.9 um2         17,800, 2,051.0 um2
utilization and die area            59.1%, 3,774.9 um2          59.1%, 3,774.9 um2
==================================  ==========================  ==========================

Sign-off's worst setup path moved from the lane's stage 1 (lane.select_b_output to
stage1_big_sign) to the node's (node_a[53] to stage1_shifted_a[31]). Its worst hold path is the
same in both, lane_valid to lane.accumulate_tag[0][6], an input path that the fix does not touch.

The stage spread of the flow's report moved from 50.2 to 51.5 ps in the lane adder and from 57.0
to 57.3 ps in the node adder. make check-floorplan-tile and make check-layout-tile pass on the new
database (stage spread 40.0 ps in the lane adder and 56.7 ps in the node adder, utilization 59.10%).

The tile's sign-off (signoff run signoff/vru_tile.toml --out build/signoff/vru_tile-out -j 6) passed
28 checks and failed one:

    FAIL  rebuilt      1 of 4 items passed, 1 s
            fail views/lib/vru_tile_FF.lib: 1751 entries differ from build/handoff/lib/vru_tile_FF.lib
    SIGNOFF FAIL vru_tile (not signed off): 28 passed; failed: rebuilt

The committed Liberty views are still B1's. The LEF is unchanged. Every check of timing, layout,
power, IR drop, LVS and function passed, and so did record (setup 29.9 ps against 27.9 ps
recorded). drc passed on the 36 of 49 windows that it sampled.

Not run
-------

The top was not rebuilt on the new tile, and the view was not compared with the flat netlist
again, so the lane sums' correlation after the fix is not measured. The committed hand-off views
still hold B1's tile, so the rebuilt check fails until they are renewed from this database.
