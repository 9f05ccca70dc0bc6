tile-synthesis-1: synthesis script and threshold voltages
=========================================================

The tile (vru_tile) was synthesized at the slow corner with three settings of the ORFS
synthesis, on the RTL of the first full adder. Timing is the synthesis estimate, without wires.

===================  ===================================  ======  ========  =========  ======
Run                  Settings                             Cells   um2       WNS ps     SLVT %
===================  ===================================  ======  ========  =========  ======
trial_speed          ABC speed script, LVT + SLVT          9,497   1,169     -30.9     12.4
trial_area           ABC_AREA = 1 (maps against 889 ps)   10,075   1,139    +126.0     22.5
trial_area_lvt       ABC_AREA = 1, LVT only               10,063   1,146     +30.9      0.0
hier                 SYNTH_HIERARCHICAL = 1                    -   2,204          -        -
===================  ===================================  ======  ========  =========  ======

The default speed script left the node adder's rounding stage 31 ps short before any wire.
ABC_AREA = 1, whose script maps with the clock period as its target, met timing at the same area, so
the flow keeps it, with ADDER_MAP_FILE empty and SYNTH_ARGS = -noabc. Hierarchical synthesis cost 29%
more area, since ABC maps each adder sub-unit alone, and was rejected. The flat netlist keeps the
register names that the stage report needs.

A later placement (tile-place-2) showed that with both threshold voltages ABC maps about 31% of the
cells to SLVT, over the specification's 25%. Synthesis therefore maps to LVT alone, and only the
repair after placement may use SLVT.
