release-build-3: make signoff with the release bars from a clean checkout
=========================================================================

A clean clone of commit 7cbd085, with build/ linked to an empty folder, ran

::

    make -j2 -k signoff CORES=8 SIGNOFF_FLAGS=--release

from 11:22:51 to 13:08:42 UTC (105 min 51 s wall, 674 min of user time), on a machine of 15 cores
and 48 GB. The thread counts are the pinned ones: 8 for the tile's flow, the top's other stages and
both sign-offs (-j 8), 12 for the top's detailed route and 14 for its ECO. Commit 7cbd085 differs
from e91c01f (release-build-2) only in a run record and flow/diagnostics/, which no stage reads.
Then ``make handoff`` and ``make handoff-readback`` ran in the same checkout (14:14:30 to 14:14:52).

Timeline
--------

======================================  ====================
Stage                                   UTC
======================================  ====================
tile synthesis to final database        11:22:51 to 11:37:43
tile sign-off, release bars             11:45:06 to 11:49:56
top synthesis to placement              11:45:24 to 11:48:23
top clock tree, global route            to 11:50:22, 11:55:15
top detailed route (24 min 6 s)         to 12:19:21
top ECO, two rounds                     to 12:34:52
top final stage, GDS, picture, views    to 12:38:40
top sign-off, release bars              12:38:45 to 12:56:16
project's checks (make checks)          12:56:16 to 13:08:42
======================================  ====================

Verdicts
--------

::

    signoff run signoff/vru_tile.toml -j 8 --release
    SIGNOFF PASS vru_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    signoff run signoff/vru_top.toml -j 8 --release
    SIGNOFF PASS vru_top: 31 passed; not applicable: frozen, antenna, faults

Both report.json files say ``"verdict": "PASS"``, ``"release": true`` and list no check as not
run. The rebuilt check (4 of 4 items at each level) held the LEF and Liberty views that the run
wrote to the ones committed in views/.

=================================  ===========================  ===========================
Figure (sign-off)                  vru_tile                     vru_top
=================================  ===========================  ===========================
setup func SS / TT / FF (ps)       +27.9 / +233.4 / +277.6      +5.7 / +122.3 / +178.2
hold func SS / TT / FF (ps)        +31.7 / +16.7 / +9.0         +4.1 / +10.3 / +2.5
setup shift SS (ps)                +7,245.9                     +4,711.9
cell area (um2)                    2,023.9                      3,621.9
die area (um2)                     3,774.9                      86,195.4
placed cells                       17,436                       27,388
static IR drop                     0.294%                       1.726%
DRC markers, router markers        0, 0                         0, 0
issue interval, latency (cycles)   24, 39                       24, 39
lines / branches covered           100% / 100%                  98.1% / 90.7%
mutants, all / control             100% / 80%                   100% / 95%
clock skew, port skew (ps)         22.2, 12.2                   196.0, 38.5
clock slew (ps)                    20.8                         40.0
=================================  ===========================  ===========================

These are the figures of signoff-tile-5 and signoff-top-9, to the digit given.

The same databases
------------------

The top's detailed route went through the violation counts of top-route-3, pass by pass:

::

    [INFO DRT-0199]   Number of violations = 7572.
    [INFO DRT-0199]   Number of violations = 1515.
    [INFO DRT-0199]   Number of violations = 913.
    [INFO DRT-0199]   Number of violations = 70.
    [INFO DRT-0199]   Number of violations = 9.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 0.

The ECO chose top-eco-3's changes (runs/top-eco-3.rst) and routed them as it did:

::

    ECO: 19 setup swaps on data paths, 4 clock swaps, 222 hold buffers
    ECO: 131 slew buffers
    ECO: 707 nets to route
    [INFO DRT-0199]   Number of violations = 4108.
    [INFO DRT-0199]   Number of violations = 551.
    [INFO DRT-0199]   Number of violations = 476.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    ECO: 0 setup swaps on data paths, 8 clock swaps, 0 hold buffers
    Worst setup slack 5.7 ps, worst hold slack 2.5 ps

The routed pictures that the run drew, runs/vru_tile_routed.png and runs/vru_top_routed.png, have
the MD5 checksums of the committed ones (8e681d46... and 652c15f1...).

Clock trees
-----------

The final stage's clock report (flow/scripts/top_clock_report.tcl) on the routed top with its ECO
gives each tree's arrivals at its sinks, the tiles' registers counted with the tile's own insertion
delay:

::

    Clock arrivals at corner slow, ps, midway between early and late; tiles: clock pin plus 183.1 ps
    clock    group         sinks      min     mean      max
    clk      reset            20    544.5    562.0    599.6
    clk      top            4538    330.9    571.5    611.4
    clk      all            4554    330.9    571.5    611.4
    clk      sequencer      1284    551.4    590.3    611.0
    clk      element        1040    540.6    564.4    586.8
    clk      hop            2112    542.1    569.8    611.4
    clk      other            18    330.9    392.4    564.7
    clk      lockup           64    382.7    422.4    464.6
    clk      tiles            16    514.1    554.0    598.5
    reg_clk  registers        38    578.8    579.5    580.7
    reg_clk  top              38    578.8    579.5    580.7

The tiles' registers lie 514.1 to 598.5 ps, 17.5 ps earlier on average than the top's registers on
clk, and the 38 registers of reg_clk lie within 1.9 ps of each other, 8.0 ps after clk's mean.

The project's checks
--------------------

``make checks`` ran every check and its bad input. All passed, and every fault check failed on its
bad input as it must, except the two that are listed misses:

- flat timing of both levels (build/flat-timing/summary.txt): PASS in func and shift at SS and FF,
  setup +3.4 ps (func SS), hold +2.5 ps (func FF), no unannotated driver.
- bench on the final netlists of both levels: pass, 6 runs; FIGURE issue_cycles 24 and
  FIGURE latency_cycles 39; length 0 latency 40; lengths 1, 17 and 255 give intervals of 9, 10 and
  24 cycles.
- scan shift: the tile's 4 chains (longest 318) and the top's 9 (longest 3,156), 0 mismatches.
- reset check: every control output known on the 8 cycles after the drain, with the readies at 0
  and at 1.
- layout targets of both levels: 0 failed (stage balance 22.1 / 38.3 ps, fan-out 9, utilization
  58.33%, SLVT 0.58% and 0.76%, channels 7.25 um, M6 bands, pin sides, IR split 2.020%).
- view against flat (listed miss): FAIL on three classes, as in eco-checks-2:

  ::

      FAIL func_SS lane sums hold: the view is 7.8 ps kinder than flat at u_tile_15/lane_sum[26]
      FAIL func_SS scan_in hold: the view is 11.9 ps kinder than flat at u_tile_15/scan_in[3]
      FAIL func_FF lane sums setup: the view is 10.3 ps kinder than flat at u_tile_3/lane_sum_flags[1]
      FAIL func_FF scan_in hold: the view is 9.4 ps kinder than flat at u_tile_14/scan_in[3]

  and the same four in shift.
- tile budgets (listed miss): FAIL, as in eco-checks-2; the worst at SS is node_b[0] of u_tile_15,
  arriving 323.1 ps after the tile's clock against a budget of 100 ps.

make ended with ``Error 2``, from these two listed misses (view-correlation and tile-budgets).

Hand-off set
------------

``make handoff`` wrote 22 files and their manifest (commit 7cbd0850816b, work tree clean), and
``make handoff-readback`` read them back: ``handoff_readback: 16 passed, 0 failed in 18 s``. The
LEF and Liberty files equal the committed ones in views/. doc/release.rst lists the files with
their checksums.

What it decided
---------------

Release 1.0 is commit 7cbd085: one clean run of make signoff rebuilt both levels and gave SIGNOFF
PASS with the release bars on vru_tile and vru_top, die-area goals included, and the flat timing
passes on the same databases.
