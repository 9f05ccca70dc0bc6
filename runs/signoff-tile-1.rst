signoff-tile-1: first full sign-off of the tile
===============================================

``signoff run signoff/vru_tile.toml -j 4`` on the routed tile of tile-route-1 (RTL of commit cedc4d0,
flow of commit df97c93) ran every group in 19 minutes. Every check passed but one:

::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for vru_tile: run once with --record, and commit it
    SIGNOFF FAIL vru_tile (not signed off): 26 passed; failed: record; not applicable: frozen,
    macros, antenna, rebuilt, levels, goals, faults

Not applicable: frozen (nothing is frozen), macros (none), antenna (the kit has no rules), rebuilt,
levels, goals and faults (none listed).

=======================================  ===================================================
Check                                    Figure
=======================================  ===================================================
bench                                    3 runs through the top's bench, tile 0 to 15 tested
coverage                                 lines 140 of 140, branches 59 of 59
mutants                                  30 of 30 over all modules, 80% in control logic
gatesim                                  3 runs on the synthesized and the final netlist, from
                                         three random starts and from all ones
equiv, rtl                               pass, compared with scan_en = 0
size                                     16,302 logic cells of the 48,000 planned
slack                                    setup +32.2 ps at SS, hold +10.5 ps at FF (func and shift)
clocks                                   latency 197 ps, skew 29.5 ps, port skew 14.1 ps, slew 21.7 ps
ir                                       0.23% (the tile's share is 1%)
power                                    4.10 mW in the workload run
drc                                      0 markers beyond those of stock blocks (36 of 49 windows)
lvs                                      0 opens, 0 shorts, 0 ports without a label, 0 untied wells
routing                                  0 router violations
=======================================  ===================================================

The record check needs a row in runs/signoff.csv, written by a run with --record.
