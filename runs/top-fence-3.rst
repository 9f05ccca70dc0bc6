top-fence-3: the ECO's route of build C2
=========================================

Build C2 (runs/top-fence-2.rst) had stopped in the ECO's route. This run finished its ECO from
the same routed database (5_3_fillcell.odb of commit a2c73c0), signed it off, and found two faults
in the ECO stage on the way. Flow: commits 7418371 and 684590f, top views of top-fence-1.

DRT-1231 on untouched nets
--------------------------

The incremental route of round 1 stopped twice with DRT-1231, each time on a pin of a net that the
ECO had not touched: u_spine.hop[13].a[63]'s SE pin in the 2nd iteration, and, once that net was
routed afresh by name, u_sequencer.pending_entry[2].value[21]'s SI pin in the 14th. Pin access
run alone on the ECO's placement (the apply script up to global route, then pin_access) gave
every pin of a signal net a preferred access point, 392 new ones on the 196 new buffers. So the
router loses the access point of a kept wire during its own repair, and naming pins one crash at
a time does not converge.

The ECO's routes now destroy every signal net's wire and route them again from the guides that
global route left (ECO_ROUTE_ALL = 1). The clock nets keep their wires, so the routed clock stays
as the ECO timed it. Both rounds then ended at 0 violations after 8 iterations, about 13 minutes
each at 14 threads (incremental: 107 violations after 13 iterations, then the crash).

=============================  ======================================  =====================
Round                          Violations by iteration                 Markers at the end
=============================  ======================================  =====================
1, incremental (06de901)       4,800, 1,168, 907 ... 163, 107          DRT-1231, 14th
1, every net (7418371)         8,329, 1,173, 720, 61, 13, 13, 4, 0     0
1, every net (684590f)         8,503, 1,129, 754, 55, 9, 9, 4, 0       0
2, every net (684590f)         8,340, 1,072, 632, 51, 12, 10, 4, 0     0
=============================  ======================================  =====================

The marker strips of the last route (scalar[11] on M2, lane_sum[966] on M4, both at tile 15's
west edge) were in place in each route, and no marker came back.

Slew buffers at far groups
--------------------------

With every net routed again, the final report of 7418371 read -37.0 ps of setup at
u_spine.hop[15].b[10] and a slew of 519.7 ps on scalar[10]. The path shows the cause:

::

   _10857_/Y (AO21x1_ASAP7_75t_L)    38.52 fF  496.50 ps slew  200.64 ps
   eco_slew17636/A (round 2)                   519.74 ps
   eco_slew17570/A (round 1)                    72.60 ps

The scalar multiplexer's AO21 cells drive the scalar hop registers of column 0 over a long wire.
The ECO put its slew buffer at the group of loads, so the weak driver still drove the whole wire,
and round 2 put a second buffer at the same place. Round 2's chooser listed eleven such nets at
317 to 509 ps. A slew net now also gets a buffer at its driver, which drives the buffers at the
far groups (684590f).

Figures
-------

=================================  =========================  =========================
Figure                             7418371                    684590f
=================================  =========================  =========================
Round 1 chosen                     282 setup and 7 clock       the same, 94 slew buffers
                                   swaps, 146 hold and 50
                                   slew buffers
Round 2 chosen                     271 setup and 9 clock       292 setup and 12 clock
                                   swaps, 9 hold and 34        swaps, 13 hold and 12 slew
                                   slew buffers                buffers
Final report, setup SS / hold FF   -37.0 / +4.8 ps             +14.5 / +5.5 ps
Final report, worst slew at SS     519.7 ps                    333.0 ps
=================================  =========================  =========================

Sign-off of 684590f (out folder vru_top-s14): setup and hold pass in every mode and corner, with
func setup +12.1 ps at SS and hold +5.5 ps at FF (shift setup +4,739 ps). Routing, DRC on the windows that
sign-off samples, LVS, IR and the other timing checks pass (30 checks). Electrical fails on one pin:

::

   fail slew/func/SS: 1 pins over; worst _08639_/B 0.333 ns (at most 0.32)

_08639_/B is the OR of the lane sum flags that tile 13's lane_sum_flags[1] drives. No chooser saw
it above 260 ps: round 2's full route moved it. Its driver is the tile's own output, whose buffer
sat about 1 kohm from the pin inside the tile, the fault that runs/tile-outputs-1.rst removes.
The verdict is SIGNOFF FAIL vru_top, failed: electrical. The committed top views were still
top-fence-1's, and the tile's views B1's.

Not run
-------

Flat timing, the view correlation and the budget comparison were not run on C2, since the tile
changed under it (runs/tile-outputs-1.rst) and the next build takes both. Round 2's full route
leaves no round to catch what it moves, as the 333 ps pin shows.
