release-build-1: make signoff from a clean checkout, first attempt
===================================================================

A clean clone of commit e966ce6, with build/ linked to an empty folder, ran
``make -j2 -k signoff CORES=8`` (started 01:22 UTC): the tile's flow, its sign-off beside the
top's flow, the top's flow with the ECO, the top's sign-off and the project's checks.

What it showed
--------------

The tile's flow rebuilt the tile exactly. Its floorplan, placement and clock-tree databases have
the same checksums as the build cache's (from the flow that made signoff-tile-3), its final DEF and
SPEF are the same line for line but for their date lines, and the views written from it (LEF and
the three Liberty files) are the same files. Its sign-off gave SIGNOFF PASS, 29 checks passed,
with the figures of signoff-tile-5: setup +27.9 ps at SS, hold +9.0 ps at FF, cell area
2,023.9 um\ :sup:`2`, die 3,774.9 um\ :sup:`2`.

The top's synthesis, floorplan, placement and clock-tree databases have the cache's checksums too.

Then the top's flow stopped in its clock-tree stage, after 81 minutes:

::

    cp .../results/asap7/vru_top/base/4_1_cts.odb .../results/asap7/vru_top/base/4_cts.odb
    cp: cannot stat '.../results/asap7/vru_top/base/4_1_cts.odb': No such file or directory
    make[2]: *** [Makefile:516: do-4_cts] Error 1

The stage calls ORFS with its two steps, do-4_1_cts and do-4_cts, as goals of one call, and under
the job server that -j2 had passed down the copy ran beside the step that writes the file. The same
run had drawn the top's picture first of all, with no layout yet:

::

    [ERROR ORD-0007]  does not exist.

since the picture rule named its database by a wildcard that make expands once, when it reads the
folder. Commit c378299 makes the calls into the top's flow pass -j1 and looks the picture's stage
up when the picture is drawn. cabc997 makes the view comparison and the budget check wait for the
runs that they read, which -j2 had also run side by side (eco-checks-2).

The same clone, moved to c378299 (which changes only Makefiles, the final report's script, the
committed top views, the pending list and records; no stage up to the ECO reads any of them), ran
the same command again at 03:41. Every stage up to the top's clock tree was kept by its content
stamp; the tile's sign-off, which make always runs, passed again. The top's global-route database
of this build writes the same DEF as top-route-3's, line for line but for the date, and its
report gives the same figures (setup -21.3 ps, hold +1.9 ps). Its detailed route (12 threads, as
pinned) took 84.5 minutes and went through the same numbers of violations as top-route-3's, pass
by pass:

::

    [INFO DRT-0199]   Number of violations = 7572.
    [INFO DRT-0199]   Number of violations = 1515.
    [INFO DRT-0199]   Number of violations = 913.
    [INFO DRT-0199]   Number of violations = 70.
    [INFO DRT-0199]   Number of violations = 9.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 0.

The routed database with fill cells (5_3_fillcell.odb) writes the same DEF as top-route-3's, line
for line but for the date.

The ECO stage (05:32 to 06:22) chose the same changes as top-eco-3 in both rounds (its lists
5_4_eco_changes.tcl and 5_6_eco_changes.tcl are the same files), and its router went through the
same violations, 4,108, 551, 476, 1 and 0, in 44 minutes on 14 threads. The final report, now
with the constraints read again after extraction, gave:

    Worst setup slack 5.7 ps, worst hold slack 2.5 ps

The final DEF is top-eco-3's, line for line but for the date, and the top's LEF and Liberty views
that make's hand-off rules wrote from it equal the ones committed in views/. The build therefore
made from the clean checkout the same databases that signoff-tile-5 and signoff-top-9 signed off.

The top's sign-off of this build started at 06:29. The session's stop ended it before its verdict,
and with it the project's checks that make signoff runs last; the build folder keeps every stage
up to there.
