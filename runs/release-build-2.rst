release-build-2: make signoff with the release bars from a clean checkout, second attempt
==========================================================================================

A clean clone of commit e91c01f, with build/ linked to an empty folder, ran
``make -j2 -k signoff CORES=8 SIGNOFF_FLAGS=--release`` (started 06:53 UTC): the tile's flow, its
sign-off with the release bars beside the top's flow, the top's flow with the ECO, the top's
sign-off with the release bars and the project's checks. The figures below were read from the run's
log and reports while it ran. The machine that ran it was shut down before the top's verdict, and
its build folder and logs went with it, so no excerpt of them is kept here.

What it showed
--------------

- Tile: synthesis to placement 06:53 to 07:01, clock tree and global route to 07:07, detailed route
  07:07 to 07:32, final stage 07:35, views 07:35 to 07:49. Its sign-off with the release bars
  (07:49 to 08:02) gave SIGNOFF PASS, 29 checks, with the figures of signoff-tile-5: setup +27.9 ps
  at SS, hold +9.0 ps at FF, cell area 2,023.9 um\ :sup:`2`, die 3,774.9 um\ :sup:`2`, IR drop
  0.294%. The LEF and Liberty views that it wrote had the checksums of the ones committed in views/.
- Top: synthesis to placement 07:49 to 07:58, clock tree to 08:04, global route to 08:18, detailed
  route 08:18 to 09:33 (the violation counts of top-route-3, pass by pass, 7,572 down to 0), ECO
  09:34 to about 10:18 (its first round's change list the same as top-eco-3's), final stage 10:20.
- The top's sign-off started at about 10:20 and did not finish: the machine was shut down.

What it decided
---------------

Nothing new about the design: the run repeated release-build-1 up to the top's sign-off, and
release-build-3 then ran the same command to its end. It took 3.5 hours to reach the top's
sign-off; release-build-3, on the machine that replaced this one, took 1.3 hours for the same
stages with the same thread counts.
