signoff-top-5: the top signed off after the ECO
===============================================

``signoff run signoff/vru_top.toml -j 12 --record`` on the routed top of top-route-2 with the 30
threshold-voltage swaps of top-eco-1 applied to the untouched routed database (flow of commit
ad61c8c), 39 minutes. Verdict:

::

    SIGNOFF PASS vru_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

    PASS  lock, placement, size, design, structure, crossings, parasitics, electrical, corners,
          slack (30 of 30), grid, equiv, rtl, macros, bench, gatesim, coverage, power, routing,
          exceptions, clocks, constrained, sdc, ir, lvs, mutants, drc, levels, goals
    N/A   frozen, rebuilt, antenna (the kit has no antenna rules), faults, record (15 figures
          written to runs/signoff.csv)
    note: the deck ran on 183 of the die's 912 windows; --seed draws others
    note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no
          device was extracted

Figures (report.json):

=====================  ==========  ==========  ==========
Slack, ps              SS          TT          FF
=====================  ==========  ==========  ==========
setup, func            +21.0       +116.5      +163.1
hold, func             +1.7        +3.3        +0.8
setup, shift           +4,725.2    +4,780.9    +4,812.0
hold, shift            +1.7        +3.3        +0.8
=====================  ==========  ==========  ==========

Clock latency 567.1 ps, skew 187.3 ps, port skew 40.7 ps (within 44.45), clock-pin slew 44.8 ps;
0 DRC markers beyond 58,723 stock markers; 0 router markers; LVS clean; IR drop 1.55% (10.8 mV);
power 75.5 mW; die 561.168 x 153.6 um (86,195.4 um2), core 559.008 x 151.2 um (84,522.0 um2),
cell area 3,508.7 um2 outside the tiles, 25,969 placed cells, 271,208 cells over both levels,
339,720 um of wire and 218,020 vias.

Against signoff-top-3 (the same routed top before the ECO), the swaps took hold from -16.2 to +1.7
ps at SS, -6.9 to +3.3 ps at TT and -3.1 to +0.8 ps at FF, and setup at SS from +7.1 to +21.0 ps.
The [[allow]] entries for the register map's fixed bits and the [[inserted]] hold on the tiles'
scan inputs (commit 7abd1ac) passed structure, equiv and rtl.

Hold is met by less than a ps at FF. The project's own flat timing of both levels on this
database still misses (top-eco-1): setup -10.2 ps at SS and hold -5.1 ps at FF on the paths
between u_tile_8 and u_spine.hop[8], which the tile's Liberty view times more kindly.
