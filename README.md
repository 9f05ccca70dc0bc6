# Erfurt-VRU

Erfurt-VRU is the FP64 vector reduction unit of a vector core. It sums the active elements of a
vector register and a scalar in IEEE 754 binary64, rounding to nearest even at every add in a fixed
order, and returns the sum with the command's tag and the merged exception flags. It is built for
ASAP7 at 1.125 GHz (889 ps) as sixteen identical lane tiles (vru_tile), hardened once, under a control
top (vru_top) that holds the spine, the sequencer and the AXI4-Lite registers.

![Placed top: sixteen tiles in two rows, the west region at the left](runs/vru_top_placed.png)

The design is not signed off. It stands at the trial netlist: the RTL, the bench, the constraints and
both levels through placement, with the tile also taken further (see Status).

## Targets and results

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Issue interval, 256 elements | at most 24 cycles | 24 | function-1 (RTL) | 4cad6df |
| Latency, last element to result | at most 40 cycles | 39 | function-1 (RTL) | 4cad6df |
| Latency of a length-0 command | at most 40 cycles | 40 | function-1 (RTL) | 4cad6df |
| Tile WNS at placement, SS, 5% OCV | no worse than -45 ps | +35.2 ps | tile-place-3 | f3c344f |
| Adder stage balance (placed) | within 133 ps | 69.5 ps lane, 54.3 ps node | tile-place-3 | f3c344f |
| Adder flip-flop fan-out | at most 24 sinks | 9 | tile-place-3 | f3c344f |
| SLVT share, tile at placement | at most 25% | 0.0% | tile-place-3 | f3c344f |
| Tile utilization | 58% on the routed tile | 51.5% at placement | tile-place-3 | f3c344f |
| Top WNS at placement, SS | met | +69.4 ps | top-place-1 | 2c08176 |
| Channels between tiles | at most 10 um | 7.06 um | top-place-1 | 2c08176 |
| M6 tracks kept free | one third | 33.3% in full-width bands | top-place-1 | 2c08176 |
| Placed cells in all | about 396,000 | 276,269 at 16 lanes | lanes-1 | dbf7637 |
| Mutants, all modules | 26 of 30 | 23 of 30 | function-1 | 4cad6df |

The figures come from the records in runs/, which also hold the table of runs.

## Status

Closed: the specification (doc/plan.rst, doc/interface.rst, doc/design_review.rst), the reference
model and its vectors, the RTL of every unit at 16 lanes, the top-level bench (nine runs, all
passing on the RTL), the constraints of both levels in modes func and shift, the tile through
placement at +35 ps, and the top through placement at +69 ps with its floorplan and scan checks.

Open (each stands in signoff/pending with its figure where sign-off measures it):

- The mutant bar over all modules (23 of 30 caught, 26 needed).
- Clock trees, routing, GDS and the full sign-off run at both levels; scan at the top.
- The placed total is 276,269 cells, short of the planned 396,000, because the tile synthesizes to
  about 18,600 cells rather than 24,000. Sixteen lanes is the largest count allowed, and the unit is
  not padded.
- M8 carries only via landings at the top (pdngen refuses M8 straps over M6 straps of the same
  direction).
- The tile's flow budgets for lane_valid (400 ps) and rst_n (100 ps) are exceeded at the farthest
  tiles (483 ps and 123 ps), with positive slack through the tile's view.
- RTL freeze is not declared.

## Running it

The test command is `make ci` (what .ci/run calls). It runs the model's tests, the unit benches of
the adder and the tile, `signoff run --only lock,design,bench,mutants` on both levels, the tile flow
through global placement (which fails on an unconstrained endpoint, a constraint that matches
nothing or an unconnected supply), the floorplan and scan check on the placed tile and on a damaged
copy of it, and `signoff run --early` on both levels.

| Command | What it builds |
|---|---|
| `make ci` | the checks of every landing, about 30 minutes on 8 threads |
| `make tile-place` | the tile through placement, with its picture |
| `make -C flow tile-route` | the tile through detailed routing |
| `make top-place` | the tile's views, the top's synthesis, floorplan and placement |
| `make check-floorplan-tile`, `make check-floorplan-top` | the floorplan and scan targets |
| `make signoff` | the full sign-off of both levels (hours) |

Every stage reruns when the content of its inputs changes. Build outputs go to build/, which may be
a link to a cache folder.

## Tools

The project needs the machine's `signoff` command, which is the project's sign-off: only its
SIGNOFF PASS counts as signed off. It also needs OpenROAD-flow-scripts with the ASAP7 platform
($FLOW_HOME), OpenROAD, Yosys with read_slang, Verilator 5, KLayout and Python 3.11. .ci/run installs
make, git and rsync from Debian's packages where they are missing.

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
