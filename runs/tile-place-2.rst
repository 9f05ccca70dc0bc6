tile-place-2: SLVT share over the limit
=======================================

With LVT and SLVT both offered to synthesis, ABC mapped 31.6% of the tile's cells to SLVT on the RTL
of 16:51, and 27.6% of the placed cells were SLVT, over the specification's limit of 25%.
repair_timing -recover_power 100 on that placement brought the share to 24.7% only, at +23 ps.

Fix: synthesis now maps to LVT alone (the SLVT cells are in DONT_USE_CELLS for the synthesis steps
only), and the repair after placement may use SLVT. It repairs to a 30 ps setup margin, held for the
clock tree and the routed wires.

=========================  =========  ========  ======  ==========
Run                        Side um    WNS ps    SLVT %  Spread ps
=========================  =========  ========  ======  ==========
base, RTL 16:51            57.60      +46.2     27.6    -
lvtsynth, 30 ps margin     63.36      +24.4     0.05    89 / 67
=========================  =========  ========  ======  ==========

The lvtsynth run also showed that placement measures 0.94 of the scan netlist's area, because
synthesis buffers are removed, so the floorplan script now predicts the routed area from that
figure plus about 10% for the clock tree, hold buffers and repair.
