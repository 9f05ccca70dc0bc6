# Erfurt-VRU

Erfurt-VRU is the FP64 vector reduction unit of a vector core. It sums the active elements of a
vector register and a scalar in IEEE 754 binary64, rounding to nearest even at every add in a fixed
order, and returns the sum with the command's tag and the merged exception flags. It is built for
ASAP7 at 1.125 GHz (889 ps) as sixteen identical lane tiles (vru_tile), hardened once, under a control
top (vru_top) that holds the spine, the sequencer and the AXI4-Lite registers.

![Routed top: sixteen tiles in two rows of eight, the west region at the left](runs/vru_top_routed.png)

The tile (vru_tile) and the top (vru_top) each have a GDS and a full sign-off run on their frozen
outlines. The tile's gave SIGNOFF PASS (runs/signoff-tile-3.rst, and again on the
rebuild, runs/top-route-2.rst). The top's latest run, on the routed top after an ECO of 30
threshold-voltage swaps in its clock network, gave SIGNOFF PASS (runs/signoff-top-5.rst). The
project's own flat timing of both levels still misses, by 10.2 ps of setup at SS and 5.1 ps of hold
at FF on the paths between u_tile_8 and the hop registers beside it, which the tile's Liberty view
times more kindly than the flat netlist (runs/top-eco-1.rst). The unit is therefore not yet signed
off as a whole: that miss stands in signoff/pending.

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
| Top setup / hold, extracted | met at SS / FF | setup +21.0 ps at SS, +116.5 at TT, +163.1 at FF; hold +1.7 ps at SS, +3.3 at TT, +0.8 at FF (func and shift alike) | signoff-top-5 | ad61c8c |
| Top port skew | within 44.45 ps of the mean | 40.7 ps | signoff-top-5 | ad61c8c |
| Top DRC and LVS | no marker beyond a stock block's | 0 (183 of 912 windows) and 0 | signoff-top-5 | ad61c8c |
| Top router markers | none | 0 | top-route-2 | 7512ea2 |
| Top static IR drop | 2% (share of 3%) | top 1.44% (VDD) and 1.55% (VSS); with the tile's, 1.68% and 1.84% of 3% | signoff-top-5, make check-layout-top | ad61c8c |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | signoff-top-5 | ad61c8c |
| Top scan chains | every flip-flop on a chain that shifts | 9 chains, longest 3,157 flip-flops, all storage cells on them, shift clean | make scan-shift-top | ad61c8c |
| SLVT share, routed top | at most 25% of cells | 0.77% (199 of 25,969 cells) | make check-layout-top | ad61c8c |
| Flat timing of both levels | met at SS / FF | setup -10.2 ps at SS, hold -5.1 ps at FF (open) | top-eco-1 | ad61c8c |
| Channels between tiles | at most 10 um | 7.248 um between columns, 7.68 um between rows | top-place-2 | b12e8f2 |
| M6 tracks kept free | one third | 33.3%, in full-width bands | top-place-2 | b12e8f2 |

The records in runs/ hold the tool's lines, the diagnosis and the figures, and runs/runs.rst the
table of runs.

## Status

Closed: the specification (doc/plan.rst, doc/interface.rst, doc/design_review.rst), the reference
model and its vectors, the RTL of every unit at 16 lanes, the top-level bench (eleven runs, all
passing on the RTL; the three that test the tile also pass on its synthesized and final netlists),
the constraints of both levels in modes func and shift, both levels from RTL to GDS with SIGNOFF
PASS on their frozen outlines, and the project's own checks of both levels but flat timing (scan
shift through all chains, reset, layout targets and IR split, each also seen to fail on its bad
input).

Open, with the items that sign-off measures in signoff/pending:

- Flat timing of both levels (checks/flat_timing.py) misses on the final databases: setup -10.2
  ps at SS from u_spine.hop[8] into u_tile_8's node adder, and hold -5.1 ps at FF from u_tile_8's
  lane sum into u_spine.hop[8] (top-eco-1). The tile's Liberty view, which sign-off and the ECO
  read, times these paths about 35 ps (setup) and 8 ps (hold) better than the flat netlist.
- Clock arrivals at the top move between global and detailed routing by up to about 40 ps (the
  flag register's clk to reg_clk path had +23.8 ps of hold at global route and -16.1 ps after
  detailed routing), which hold repair at global route cannot see. The ECO on the routed top
  mends such misses only by swapping clock cells between LVT and SLVT: given the routed top, the
  detailed router routed every net again rather than only the nets of new hold buffers
  (top-eco-1).
- The top's DRC ran on 183 of the die's 912 windows, the share that sign-off samples; the other
  windows were not checked.
- The placed total is short of the planned 396,000 cells, because the tile synthesizes to about
  18,600 cells rather than 24,000. Sixteen lanes is the largest count allowed, and the unit is not
  padded.

## Running it

The test command is `make ci`, which .ci/run calls. It runs the model's tests, the unit benches of
the adder and the tile, `signoff run --only lock,design,bench,coverage,mutants` on both levels (the
tile's with its own bench as well as the top bench), the proofs of the two equivalent mutants, the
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
| `make top-final` | the top through routing, the ECO on the routed database (flow/scripts/top_eco.tcl), its GDS and picture |
| `make check-floorplan-tile`, `make check-floorplan-top` | the floorplan and scan targets of the placed levels |
| `make checks` | the project's own checks of the final databases, each with its bad input (checks/README.rst) |
| `make flat-timing`, `make view-correlation`, `make tile-budgets` | flat timing of both levels, the tile's view against it pin by pin, and the tile pins' times against the tile's budgets |
| `make bench-final` | the top bench on the final netlists of both levels |
| `make handoff`, `make handoff-readback` | the hand-off set of both levels in build/handoff, and its read-back |
| `make formal` | the proofs that the two surviving control mutants are equivalent |
| `make signoff-tile`, `make signoff` | the tile, or both levels, rebuilt to GDS and signed off, then `make checks` (hours) |

Every stage reruns when the content of its inputs changes. Build outputs go to build/, which may be
a link to a cache folder.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only a SIGNOFF PASS counts
as signed off. It also needs OpenROAD-flow-scripts with the ASAP7 platform ($FLOW_HOME), OpenROAD
and OpenSTA (sta), Yosys with read_slang, SymbiYosys (sby) with ABC and Yices, Verilator 5, Icarus
Verilog, KLayout and Python 3.11.
.ci/run installs make, git and rsync from Debian's packages where they are missing.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the top-level bench and the tile's bench at its own ports |
| model/ | the reference model, its tests and the vector generator |
| tests/cases/ | vectors written by model/gen_vectors.py |
| tests/unit/ | unit benches of the adder and the tile |
| tests/formal/ | proofs of the two surviving control mutants |
| constraints/ | SDC of both levels, by mode |
| flow/ | the ORFS configurations, hooks and floorplan scripts |
| checks/ | the project's own checks: layout targets, scan shift, reset, flat timing, view against flat, tile budgets, the bench on the final netlists, the hand-off read-back |
| signoff/, designs/ | sign-off configurations, the locked limits and the open items |
| doc/ | the plan, the interface, the review table and the integration notes |
| runs/ | records of the runs that decided something, and the layout pictures |
