# Erfurt-VRU

Erfurt-VRU is the FP64 vector reduction unit of a vector core. It sums the active elements of a
vector register and a scalar in IEEE 754 binary64, rounding to nearest even at every add in a fixed
order, and returns the sum with the command's tag and the merged exception flags. It is built for
ASAP7 at 1.125 GHz (889 ps) as sixteen identical lane tiles (vru_tile), hardened once, under a control
top (vru_top) that holds the spine, the sequencer and the AXI4-Lite registers.

![Routed top: sixteen tiles in two rows of eight, the west region at the left](runs/vru_top_routed.png)

The design is not signed off. The tile (vru_tile) is: its full sign-off run on the frozen outline
gave SIGNOFF PASS (runs/signoff-tile-3.rst). The top (vru_top) is routed on its frozen
outline and has a GDS, with one router marker left (runs/top-route-1.rst). Its first sign-off run
(runs/signoff-top-1.rst) was stopped with the session before its verdict: it had passed LVS, the
grid, placement, macros, antennas, corners and the constraints checks, and failed setup by 142.6 ps
and hold by 10.5 ps at SS, port skew, clock-pin slew, slew on a few data pins and the parasitics of
the 64 lockup-latch nets. The unit as a whole is not signed off.

RTL freeze is declared. The RTL and the outline of both levels (doc/plan.rst, sections Floorplan and
RTL freeze) are frozen from commit d475249 on, and a later RTL change needs a reason from a report,
a review or a failing test. Line and branch coverage runs in CI from the freeze on.

## Targets and results

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Issue interval, 256 elements | at most 24 cycles | 24 | signoff-tile-3 | b071bdb |
| Latency, last element to result | at most 40 cycles | 39 | signoff-tile-3 | b071bdb |
| Latency of a length-0 command | at most 40 cycles | 40 | function-1 | 4cad6df |
| Mutants caught, all modules / control | 26 of 30 / 14 of 20 | top 30 / 19, tile 30 / 16 | function-top, signoff-tile-3 | b071bdb |
| RTL coverage, lines / branches | 90% / 90% | top 98.1% / 90.7%, tile 100% / 100% | function-top, signoff-tile-3 | b071bdb |
| Tile setup / hold, extracted | met at SS / FF | +27.9 ps / +9.0 ps | signoff-tile-3 | b071bdb |
| Adder stage balance, routed tile | within 133 ps | 22.1 ps lane, 38.3 ps node | tile-route-2 | d475249 |
| Adder flip-flop fan-out | at most 24 sinks | 9 | tile-route-2 | d475249 |
| SLVT share, routed tile | at most 25% of cells | 0.58% | tile-route-2 | d475249 |
| Tile utilization, routed | 58% | 58.3% | signoff-tile-3 | b071bdb |
| Tile static IR drop | 1% (share of 3%) | 0.29% | signoff-tile-3 | b071bdb |
| Tile DRC and LVS | no marker beyond a stock block's | 0 (36 of 49 windows) and 0 | signoff-tile-3 | b071bdb |
| Tile scan chains | every flip-flop on a chain that shifts | 4 chains of 317 and 318, clean | make scan-shift-tile | b071bdb |
| Control outputs after reset | known | known after both resets | make reset-x | efcc841 |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks | signoff-tile-3 | b071bdb |
| Top setup / hold, extracted | met at SS / FF | -142.6 ps at SS / -10.5 ps at SS, -7.9 ps at FF (open) | signoff-top-1 | e3931e7 |
| Top port skew | within 44.45 ps of the mean | 122.1 ps (open) | signoff-top-1 | e3931e7 |
| Top LVS | clean | clean | signoff-top-1 | e3931e7 |
| Top router markers | none | 1 (M4 spacing at a tile edge, open) | top-route-1 | 9279f84 |
| Top sign-off | SIGNOFF PASS | first run unfinished (open) | signoff-top-1 | e3931e7 |
| Top scan chains | every flip-flop on a chain that shifts | 9 chains of up to 3,156 flip-flops, all 24,896 cells on them, shift clean on a copy with the latch nets renamed (open) | top-route-1 | e3931e7 |
| SLVT share, routed top | at most 25% of cells | 0.86% | top-route-1 | 9279f84 |
| Channels between tiles | at most 10 um | 7.248 um between columns, 7.68 um between rows | top-place-2 | b12e8f2 |
| M6 tracks kept free | one third | 33.3%, in full-width bands | top-place-2 | b12e8f2 |

The records in runs/ hold the tool's lines, the diagnosis and the figures, and runs/runs.rst the
table of runs.

## Status

Closed: the specification (doc/plan.rst, doc/interface.rst, doc/design_review.rst), the reference
model and its vectors, the RTL of every unit at 16 lanes, the top-level bench (eleven runs, all
passing on the RTL; the three that test the tile also pass on its synthesized and final netlists),
the constraints of both levels in modes func and shift, the tile from RTL to GDS with SIGNOFF PASS
on its frozen outline, and the project's own checks of the tile.

Open, with the items that sign-off measures in signoff/pending:

- The top: one router marker (an M4 spacing marker at u_tile_15's west edge), setup -142.6 ps and
  hold -10.5 ps at SS, and a first sign-off run without a verdict (signoff-top-1). The top's DRC
  and IR drop, the flat timing of both levels and the IR split wait for a finished run.
- Each lockup latch's output net carries the latch's name, which leaves those 64 nets without
  parasitics in sign-off and stops Verilator. The top's chains shift clean on a copy with those
  nets renamed, and the stitch script now names them apart for the next build.
- The tree's spread of clock latency at the top's registers (about 200 ps at SS) costs about 11,000
  hold buffers after the tree, and puts port registers outside the window around the mean arrival.
  The registers that describe the next beat, fixed beside the elem_valid pin in the die's
  north-west corner, are clocked about 160 ps after the mean, so elem_valid misses setup by about
  60 to 100 ps behind the hold buffers that its minimum input delay called for (top-place-2).
- A core chain's thin share of the south strip can start far from the row's last lockup latch (480
  um on chain 7), which the flow's functional timing, with scan_en free, gives half a cycle
  (-250 ps at global route).
- M8 carries only via landings at the top (pdngen refuses M8 straps over M6 straps of the same
  direction, PDN-0179).
- The placed total is short of the planned 396,000 cells, because the tile synthesizes to about
  18,600 cells rather than 24,000. Sixteen lanes is the largest count allowed, and the unit is not
  padded.

## Running it

The test command is `make ci`, which .ci/run calls. It runs the model's tests, the unit benches of
the adder and the tile, `signoff run --only lock,design,bench,coverage,mutants` on both levels, the
tile flow through global placement (which fails on an unconstrained endpoint, a constraint that
matches nothing or an unconnected supply), the floorplan and scan check on the placed tile and on a
damaged copy of it (where it must fail), the top's synthesis, and `signoff run --early` on both
levels.

| Command | What it builds or checks |
|---|---|
| `make ci` | the checks of every landing |
| `make tile-place` | the tile through placement, with its picture |
| `make tile-route`, `make tile-final` | the tile through detailed routing, and its GDS |
| `make top-place` | the tile's views, the top's synthesis, floorplan and placement |
| `make top-final` | the top through routing to its GDS and picture |
| `make check-floorplan-tile`, `make check-floorplan-top` | the floorplan and scan targets of the placed levels |
| `make checks` | the project's own checks of the final databases, each with its bad input (checks/README.rst) |
| `make signoff-tile`, `make signoff` | the tile, or both levels, rebuilt to GDS and signed off, then `make checks` (hours) |

Every stage reruns when the content of its inputs changes. Build outputs go to build/, which may be
a link to a cache folder.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only a SIGNOFF PASS counts
as signed off. It also needs OpenROAD-flow-scripts with the ASAP7 platform ($FLOW_HOME), OpenROAD
and OpenSTA (sta), Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout and Python 3.11.
.ci/run installs make, git and rsync from Debian's packages where they are missing.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the top-level bench |
| model/ | the reference model, its tests and the vector generator |
| tests/cases/ | vectors written by model/gen_vectors.py |
| tests/unit/ | unit benches of the adder and the tile |
| constraints/ | SDC of both levels, by mode |
| flow/ | the ORFS configurations, hooks and floorplan scripts |
| checks/ | the project's own checks: layout targets, scan shift, reset, flat timing |
| signoff/, designs/ | sign-off configurations, the locked limits and the open items |
| doc/ | the specification, the interface and the review table |
| runs/ | records of the runs that decided something, and the layout pictures |
