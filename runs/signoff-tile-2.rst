signoff-tile-2: the tile signed off
===================================

``signoff run signoff/vru_tile.toml --record -j 5`` on the tile rebuilt from synthesis by
``make tile-final`` (commit f0aad26; the GDS, netlist and DEF equal those of signoff-tile-1) wrote
the tile's 15 main figures to runs/signoff.csv. Its only failure was the pending row for record,
which then had nothing under it and was removed:

::

    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row vru_tile:record: remove the row

The next whole run, ``signoff run signoff/vru_tile.toml -j 8`` (13 minutes), gave:

::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS vru_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Its figures are those of signoff-tile-1: setup +32.2 ps at SS, hold +10.5 ps at FF, 2,014.5 um2
of cells in a 63.36 um tile, 4.10 mW in the workload run, 0.23% static IR drop. The tile's
utilization of 54.5% is under the specification's 58%, which sign-off does not judge, and is listed
as open in the README.
