signoff-tile-5: the tile's release run, with its committed views
================================================================

``signoff run signoff/vru_tile.toml --release -j 3`` ran on the unchanged tile of signoff-tile-3
and signoff-tile-4, with the configuration that adds the rebuilt check: the committed hand-off views
views/lef/vru_tile.lef and views/lib/vru_tile_{SS,TT,FF}.lib against the copies that make handoff
takes from the top flow's view stage. It took 34 minutes (95 minutes of CPU), beside a detailed
route of the top on 12 threads:

::

    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  slack        30 of 30 items passed, 548 s
    PASS  drc          3 of 3 items passed, 1985 s
    PASS  mutants      2 of 2 items passed, 2040 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS vru_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults

The release bars passed with nothing open at this level. The figures equal signoff-tile-4's: setup
+27.9 ps at SS, hold +9.0 ps at FF, die 3,774.9 um\ :sup:`2`, cell area 2,023.9 um\ :sup:`2`,
power 4.07 mW, bench issue interval 24 cycles and latency 39. The rebuilt check compared the LEF
byte for byte and found no differing entry in any Liberty file.

The tile was not rebuilt from a clean checkout for this run: its database is the one of
signoff-tile-3, built with the tile flow of the commits that signoff-tile-3 names.
