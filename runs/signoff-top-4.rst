signoff-top-4: the first ECO database, without the router's patches
=====================================================================

``signoff run signoff/vru_top.toml -j 10 --record`` on the database of the first complete ECO
run of top-eco-1, which wrote 5_route.odb from the session that had extracted the parasitics.
Stopped after 12 minutes, before DRC, mutants and the summary checks, once routing and LVS had
failed; it left no report.json and wrote nothing to runs/signoff.csv.

Every check that had finished passed but two: structure, parasitics, electrical, corners, slack
(30 of 30 items), equiv, crossings, grid, bench, macros, coverage, rtl, gatesim, power, ir,
exceptions, clocks, constrained, sdc. The failures:

::

    FAIL  routing  5 of 18 items passed
          fail rules/Min_Area/M2: 16713 in .../routing/violations.txt: _00000_ at 18.081 5.211 um, ...
          fail rules/Corner_Spacing/M3: 1076 ...
          note: no wire has a patch: extract_parasitics drops them, so write the database and the
          DEF before it
    FAIL  lvs      6 of 7 items passed
          fail gds/wires: 2 wires, vias or pins of the database are missing from the GDS: on M2 at
          2.856 20.097 um, on M2 at 357.954 85.437 um

extract_parasitics removes the detailed router's patches from the database it runs on. The ECO
session now writes only its list of swaps, and flow/scripts/top_eco_apply.tcl applies the list to
the routed database in a session of its own (top-eco-1, signoff-top-5).

The slack check of this run is the first sign-off timing of the swapped clock network: hold met at
every corner in both modes. The flat timing of both levels was run on its parasitics (see
top-eco-1).
