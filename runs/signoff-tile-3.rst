signoff-tile-3: the frozen tile signed off
==========================================

``signoff run signoff/vru_tile.toml -j 4`` on the tile of tile-route-2, run T1 (before the clock
leaf fix), failed two checks: electrical, on the clock leaf with 25 loads, and record, since the
outline had moved on purpose:

::

    fail fanout/func/SS: 1 pins over; worst clkbuf_4_5__f_node.adder.stage1_clock/Y 25 (at most 24)
    fail core_area_um2: 3502.7, recorded as 3733.3 (within 74.7)
    fail die_area_um2: 3774.9, recorded as 4014.5 (within 80.3)

On run T3 (leaf fixed, pins kept off the M9 column), the same command failed record alone, and
``signoff run signoff/vru_tile.toml -j 4 --record`` (19 minutes) then wrote the new figures to
runs/signoff.csv and gave:

::

    PASS  drc          3 of 3 items passed, 1122 s
    PASS  mutants      2 of 2 items passed, 1165 s
    SIGNOFF PASS vru_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

=================================  =============================  ==============================
Figure                             func                           shift
=================================  =============================  ==============================
Setup slack SS / TT / FF           +27.9 / +233.4 / +277.6 ps     +7,245.9 / +7,463.8 / +7,573.7 ps
Hold slack SS / TT / FF            +31.7 / +16.7 / +9.0 ps        +31.7 / +16.7 / +9.0 ps
=================================  =============================  ==============================

Die 61.44 x 61.44 um (3,774.9 um\ :sup:`2`), core 59.238 x 59.13 um (3,502.7 um\ :sup:`2`),
2,023.9 um\ :sup:`2` of cells, utilization 58.3%. Static IR drop 0.236% on VDD and 0.294% on VSS,
against the tile's share of 1%. DRC: 0 markers beyond the 8,216 in the 11 rules that stock blocks
break too, on 36 of the 49 windows that the deck ran. LVS: 0 shorts, 0 opens, 0 of 348 ports
without a label. Power in the workload run 4.07 mW. Clock latency 192 ps, skew 22 ps. Coverage 100%
of lines and branches (tile modules); mutants 30 of 30 and 16 of 20 in control logic.
