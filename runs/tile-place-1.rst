tile-place-1: first full pass, stages out of balance
====================================================

The first pass through placement (tile 51.84 um, 10,953 cells, 53.0% utilization) met timing at the
slow corner with an ideal clock, at +4.6 ps, after repair_timing fixed 17 endpoints. Its stage
report showed the four stages of each adder far apart:

=====  ================  ================  ====================  ================
Adder  Stage 1 (align)   Stage 2 (add)     Stage 3 (normalize)   Stage 4 (round)
=====  ================  ================  ====================  ================
lane   834 ps            732 ps            810 ps                543 ps
node   825 ps            731 ps            811 ps                521 ps
=====  ================  ================  ====================  ================

The spread of about 300 ps is more than twice the specification's 133 ps. Stage 3 ran the
leading-zero count, the 58-bit shift, the one-place correction and the exponent subtraction in
series. Stage 1 ran the 12-bit exponent differences, a shift amount with three buffer levels, the
shifter and the inversion of the smaller operand.

Fix in the adder RTL: the pick of the smaller operand moved to the head of stage 2, the
anticipator's one-place correction moved to stage 4, and the sum and the rounding increment became
a compound adder and a prefix incrementer. On the same settings the spread fell to 62 ps (lane) and
83 ps (node) in tile-place-3.
