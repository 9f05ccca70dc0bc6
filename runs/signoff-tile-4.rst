signoff-tile-4: the tile signed off with its own bench
======================================================

``signoff run signoff/vru_tile.toml -j 4`` ran on the unchanged tile of signoff-tile-3 with the
configuration of commit fc8cfcc, which adds the bench at the tile's ports (tb/vru_tile_tb.sv) and
the locked die-area goal of 3,775 um\ :sup:`2`. It took 25 minutes:

::

    PASS  drc          3 of 3 items passed, 1458 s
    PASS  mutants      2 of 2 items passed, 1485 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS vru_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The timing, layout and power figures equal those of signoff-tile-3, as the layout is the same:
setup +27.9 ps at SS (+233.4 at TT, +277.6 at FF), hold +9.0 ps at FF (+31.7 at SS, +16.7 at TT),
in func and shift alike. The die is 3,774.9 um\ :sup:`2`, within the goal. Mutants: 30 of 30 over
all modules and 19 of 20 in control logic (16 of 20 before the tile's own bench, function-3).
Coverage 100% of lines and branches. Sign-off notes that at a release only the design's own bench
binds, the top bench that tests the tile where it stands: with it alone the figures are 100% of all
mutants, 80% of the control mutants (bar 70%) and 100% of lines and branches. The survivor is 96,
the lost reset of accumulate_tag[1], which tests/formal/lane_tags.sby proves equivalent under the
sequencer's issue spacing (function-3).
