signoff-top-7: the top after the data-path ECO
==============================================

``signoff run signoff/vru_top.toml -j 8 --record`` ran on the final database of top-eco-2 (the
routed top of top-route-3, the ECO's two rounds of commit 017530e, fill and GDS), with the top's
hand-off views committed under the rebuilt check (commit c7b32ff). It took 58 minutes, the DRC
last:

::

    PASS  rebuilt      4 of 4 items passed, 5 s
    OPEN  electrical   7 of 13 items passed, 107 s
    PASS  slack        30 of 30 items passed, 109 s
    PASS  drc          3 of 3 items passed, 3135 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN vru_top (not signed off): 29 passed; open: electrical; not applicable: frozen, antenna, faults, record

The slack check passes at every mode and corner, through the tile's corrected views:

=======  ================================  ========================
Mode     Setup, ps (SS / TT / FF)          Hold, ps (SS / TT / FF)
=======  ================================  ========================
func     +5.7 / +126.1 / +178.6            +8.0 / +10.6 / +2.3
shift    +4,711.9 / +4,773.4 / +4,807.3    +8.0 / +10.6 / +2.3
=======  ================================  ========================

The worst setup path runs from u_spine.hop[7].b[59] into u_tile_7's node adder, the worst hold
path at FF from u_sequencer.command_entry[0].tag[2] into pending_entry[2].tag[2], and the worst
hold at SS is the crossing from u_sequencer.flag_event[0] (clk) into u_regs.flags[0] (reg_clk),
+8.0 ps. The flow's final report gave +5.6 and +2.3 ps.

The electrical check is open on one pin, u_spine.hop[7].b[30], with a slew of 394.9 ps at SS
(373.0 at TT, 361.5 at FF) against 320: the ECO's buffer on that net sits at the driver of a wire
that needs a repeater halfway (runs/top-eco-2.rst, section Slew). The three pins of signoff-top-6
are under the limit. The pending row vru_top:electrical names it; the row vru_top:slack is gone.

Other figures: cell area 3,611.3 um\ :sup:`2` (3,590.4 before the ECO's 208 buffers), port skew of
clk 39.8 ps at FF against 44.45, IR drop 1.44% on VDD and 1.72% on VSS against the top's 2%, DRC
clean on 183 of 912 windows, LVS clean, die 86,195 um\ :sup:`2` within its goal, bench issue interval
24 cycles and latency 39, mutants passing both bars. The run rewrote runs/signoff.csv with these
figures.
