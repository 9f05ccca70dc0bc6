# Erfurt-VRU

Erfurt-VRU is the FP64 vector reduction unit of a vector core. It sums the active elements of a
vector register and a scalar in IEEE 754 binary64, rounding to nearest even at every add in a fixed
order, and returns the sum with the command's tag and the merged exception flags. It is built for
ASAP7 at 1.125 GHz (889 ps) as sixteen identical lane tiles (vru_tile), hardened once, under a control
top (vru_top) that holds the spine, the sequencer and the AXI4-Lite registers.

![Placed top: sixteen tiles in two rows of eight, the west region at the left](runs/vru_top_placed.png)

The design is not signed off. The tile (vru_tile) is: its full sign-off run gave SIGNOFF PASS
(runs/signoff-tile-2.rst). The top is placed and has a clock tree, but does not route yet, so the
unit as a whole has no sign-off run.

## Targets and results

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Issue interval, 256 elements | at most 24 cycles | 24 | function-2, signoff-tile-1 | cedc4d0 |
| Latency, last element to result | at most 40 cycles | 39 | function-2, signoff-tile-1 | cedc4d0 |
| Latency of a length-0 command | at most 40 cycles | 40 | function-1 | 4cad6df |
| Mutants caught, all modules / control | 26 of 30 / 14 of 20 | top 30 / 19, tile 30 / 16 | function-2 | cedc4d0 |
| RTL coverage, lines / branches | 90% / 90% | 98.1% / 90.7% (top) | function-2 | cedc4d0 |
| Tile WNS at placement, SS, 5% OCV | no worse than -45 ps | +35.2 ps | tile-place-3 | f3c344f |
| Tile setup / hold, extracted | met at SS / FF | +32.2 ps / +10.5 ps | signoff-tile-1 | df97c93 |
| Adder stage balance, routed tile | within 133 ps | 50.7 ps lane, 49.4 ps node | tile-route-1 | df97c93 |
| Adder flip-flop fan-out | at most 24 sinks | 9 | tile-route-1 | df97c93 |
| SLVT share, routed tile | at most 25% of cells | 0.2% | tile-route-1 | df97c93 |
| Tile utilization, routed | 58% | 54.5% (open) | tile-route-1 | df97c93 |
| Tile static IR drop | 1% (share of 3%) | 0.23% | signoff-tile-1 | df97c93 |
| Tile DRC and LVS | no marker beyond a stock block's | 0 (36 of 49 windows) and 0 | signoff-tile-1 | df97c93 |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | signoff-tile-2 | f0aad26 |
| Top WNS at placement, SS | met | +69.4 ps without scan, -20.7 ps with scan (open) | top-place-1, top-cts-1 | 2c08176, df97c93 |
| Channels between tiles | at most 10 um | 7.06 um | top-place-1 | 2c08176 |
| M6 tracks kept free | one third | 33.3%, in full-width bands | top-place-1 | 2c08176 |
| Placed cells in all | about 396,000 | 276,269 at 16 lanes (open) | lanes-1 | dbf7637 |

The records in runs/ hold the tool's lines, the diagnosis and the figures, and runs/runs.rst the
table of runs.

## Status

Closed: the specification (doc/plan.rst, doc/interface.rst, doc/design_review.rst), the reference
model and its vectors, the RTL of every unit at 16 lanes, the top-level bench (eleven runs, all
passing on the RTL; the three that test the tile also pass on its synthesized and final netlists), the constraints of
both levels in modes func and shift, the tile from RTL to GDS with SIGNOFF PASS, and the top through
placement.

Open, with the items that sign-off measures in signoff/pending:

- The top: global routing overflows in and beside the 5.76 um middle channel (30,745 in run G9), so
  it has no routed database, GDS or sign-off run. A taller middle channel would break the 10 um
  channel limit, so registers or pins must move out of it.
- Scan at the top: its own 4,496 flip-flops are in nine chains, but the 64 tile chains are not joined.
- Top timing: -20.7 ps at placement and -24.6 ps after the clock tree, from elem_valid into the
  sequencer's in-range mask; hold after the tree -134.3 ps on scan inputs of the sequencer.
- M8 carries only via landings at the top (pdngen refuses M8 straps over M6 straps of the same
  direction, PDN-0179).
- Tile utilization is 54.5% on the routed tile, against 58%. The next band period down, a side of
  61.44 um, gives about 58.1%, and the outline is fixed at RTL freeze.
- The tile's flow budgets for lane_valid (400 ps) and rst_n (100 ps) are exceeded at the farthest
  tiles (483 ps and 123 ps at placement), with positive slack through the tile's view. Flat timing
  of both levels has not run.
- The placed total is 276,269 cells, short of the planned 396,000, because the tile synthesizes to
  about 18,600 cells rather than 24,000. Sixteen lanes is the largest count allowed, and the unit is
  not padded.
- The project's own scripts for the scan shift simulation, the four-state reset check, flat timing,
  stage balance, fan-out, channel widths and the IR split are not written yet; the floorplan and
  scan check (flow/check_floorplan.py) is.
- RTL freeze is not declared.

## Running it

The test command is `make ci`, which .ci/run calls. It runs the model's tests, the unit benches of
the adder and the tile, `signoff run --only lock,design,bench,mutants` on both levels, the tile flow
through global placement (which fails on an unconstrained endpoint, a constraint that matches
nothing or an unconnected supply), the floorplan and scan check on the placed tile and on a damaged
copy of it (where it must fail), the top's synthesis, and `signoff run --early` on both levels.

| Command | What it builds |
|---|---|
| `make ci` | the checks of every landing |
| `make tile-place` | the tile through placement, with its picture |
| `make tile-route`, `make tile-final` | the tile through detailed routing, and its GDS |
| `make top-place` | the tile's views, the top's synthesis, floorplan and placement |
| `make -f flow/vru_top/Makefile cts` | the top's clock tree |
| `make check-floorplan-tile`, `make check-floorplan-top` | the floorplan and scan targets |
| `make signoff-tile`, `make signoff` | the full sign-off of the tile, or of both levels (hours) |

Every stage reruns when the content of its inputs changes. Build outputs go to build/, which may be
a link to a cache folder.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only a SIGNOFF PASS counts
as signed off. It also needs OpenROAD-flow-scripts with the ASAP7 platform ($FLOW_HOME), OpenROAD,
Yosys with read_slang, Verilator 5, KLayout and Python 3.11. .ci/run installs make, git and rsync
from Debian's packages where they are missing.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the top-level bench |
| model/ | the reference model, its tests and the vector generator |
| tests/cases/ | vectors written by model/gen_vectors.py |
| tests/unit/ | unit benches of the adder and the tile |
| constraints/ | SDC of both levels, by mode |
| flow/ | the ORFS configurations, hooks, floorplan scripts and checks |
| signoff/, designs/ | sign-off configurations, the locked limits and the open items |
| doc/ | the specification, the interface and the review table |
| runs/ | records of the runs that decided something, and the layout pictures |
