# Erfurt-VRU

Erfurt-VRU is the FP64 vector reduction unit of a vector core. It sums the active elements of a
vector register and a scalar in IEEE 754 binary64, rounding to nearest even at every add in a fixed
order, and returns the sum with the command's tag and the merged exception flags. It is built for
ASAP7 at 1.125 GHz (889 ps) as sixteen identical lane tiles (vru_tile), hardened once, under a control
top (vru_top) that holds the spine, the sequencer and the AXI4-Lite registers.

![Routed top of build rb5: sixteen tiles in two rows of eight, the west region at the left](runs/vru_top_routed_rb5.png)

Main is not signed off, because flat timing and the tile budgets miss in the project's checks that
`make signoff` runs after both levels' sign-off (signoff/pending).

Release 1.0 is commit 7cbd085. From a clean checkout of it, `make -j2 -k signoff CORES=8
SIGNOFF_FLAGS=--release` rebuilt both levels from RTL to GDS in 106 minutes and gave SIGNOFF PASS
with the release bars on the tile (vru_tile, 29 checks) and on the top (vru_top, 31 checks), die
area goals included (runs/release-build-3.rst). The top's ECO mends hold and slew on the data paths
with buffers placed beside their pins and only the touched nets routed again. Setup is +5.7 ps at
SS, hold +2.5 ps at FF and the worst slew 273.4 ps. The flat timing of both levels passes in func
and shift at SS and FF on the same databases, and signoff/pending is empty. The hand-off set,
its checksums and the open items are in doc/release.rst. The open items, which sign-off does not
measure, are listed under Status below.

Since release 1.0 the top's flow fences the sequencer and the result FIFO (runs/top-fence-1.rst).
A build of that flow (commit 085fab8, hand-off views renewed from it) gave SIGNOFF PASS on the tile
(28 checks) and on the top (31 checks), with setup +5.5 ps at SS and hold +7.0 ps at FF, and its
flat timing passes in func and shift at SS and FF. It was not built from an empty cache: the tile
and the top's synthesis and floorplan came from the cache of a rebuild of commit 859c13f.

The tile's port budgets are windows that both levels can keep (doc/plan.rst, Port budgets), the
top's flow times the tiles through views that hold them, and the tile's output buffers stand at
its pins. A build of commit 5151519 from an empty cache, with the ECO of commit b6f2280 and the
views renewed from it (commit 2d6ea99), gave SIGNOFF PASS on the tile (29 checks) and on the top
(31 checks), with the top's setup +9.6 ps at SS, hold +2.2 ps at FF and the worst slew 319.6 ps
(runs/closure-build-1.rst). Its flat timing fails at func SS by 2.5 ps on a port path of the top,
and the tile budgets fail on three pins by up to 6.8 ps.

Main's ECO aims at those two misses (runs/closure-build-2.rst): a setup floor 17 ps higher on
paths from the data inputs of clk, a larger drive where the swaps have nothing left, hold buffers
at tile pins measured as the tile budgets' check measures them, and a larger drive that the
legalizer moves more than 3 um put back to its own master, place and orientation. Build rb5 ran a
clean clone of commit 4d25436 through the top's ECO, and the same cache then took the ECO of
commit bba54d7 and every stage after it (runs/closure-build-4.rst). The tile repeated to the byte
and gave SIGNOFF PASS (29 checks). With the top's timing views renewed from that build (commit
778e0b6), the top gave SIGNOFF PASS (31 checks, record included, after the run that wrote
runs/signoff.csv), with setup +6.8 ps at SS, hold +2.6 ps at FF, the worst slew 303.6 ps and port
skew 43.1 ps against 44.45 ps. The project's checks on that build fail on flat timing and the
tile budgets, and the view correlation did not run (signoff/pending).

RTL freeze is declared. The RTL and the outline of both levels (doc/plan.rst, sections Floorplan and
RTL freeze) are frozen from commit d475249 on, and a later RTL change needs a reason from a report,
a review or a failing test. Line and branch coverage runs in CI from the freeze on.

## Targets and results

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Issue interval, 256 elements, final netlists of both levels | at most 24 cycles | 24 | release-build-3 | 7cbd085 |
| Latency, last element to result, final netlists | at most 40 cycles | 39 | release-build-3 | 7cbd085 |
| Latency of a length-0 command, final netlists | at most 40 cycles | 40 | release-build-3 | 7cbd085 |
| Mutants caught, all modules / control | 26 of 30 / 14 of 20 | top 30 / 19, tile 30 / 19 with its own bench (both survivors proved equivalent); tile 30 / 16 under the release bars, where only the top bench counts | release-build-3, function-3 | 7cbd085 |
| RTL coverage, lines / branches | 90% / 90% | top 98.1% / 90.7%, tile 100% / 100% | release-build-3 | 7cbd085 |
| Tile setup / hold, extracted | met at SS / FF | +29.9 ps / +7.1 ps, against the budget windows | closure-build-1 | 2d6ea99 |
| Adder stage balance, routed tile | within 133 ps | 22.1 ps lane, 38.3 ps node | release-build-3 | 7cbd085 |
| Adder flip-flop fan-out | at most 24 sinks | 9 | release-build-3 | 7cbd085 |
| SLVT share, routed tile | at most 25% of cells | 0.58% | release-build-3 | 7cbd085 |
| Tile utilization, routed | 58% | 59.1% | closure-build-1 | 2d6ea99 |
| Tile die area | at most 3,775 um2 | 3,774.9 um2 | release-build-3 | 7cbd085 |
| Tile static IR drop | 1% (share of 3%) | 0.29% | release-build-3 | 7cbd085 |
| Tile DRC and LVS | no marker beyond a stock block's | 0 (36 of 49 windows) and 0 | release-build-3 | 7cbd085 |
| Tile scan chains | every flip-flop on a chain that shifts | 4 chains of 317 and 318, clean | release-build-3 | 7cbd085 |
| Control outputs after reset | known | known after both resets | release-build-3 | 7cbd085 |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks (release 1.0: with the release bars, release-build-3) | closure-build-1 | 2d6ea99 |
| Tile view against the flat netlist | no kinder than flat, within 5 ps | within 3.1 ps on every class (node sums' hold at SS); B1: 19.8 ps | closure-build-1 | 2d6ea99 |
| Top setup / hold, extracted, through the tile's views | met at SS / FF | +6.8 ps at SS, +2.6 ps at FF | closure-build-4 | bba54d7 |
| Top ECO | mends the routed top | round 1: 337 hold, 164 budget and 90 slew buffers, 353 swaps, 7 larger drives (1 undone), 11 clock swaps; round 2: 7 hold and 23 slew buffers, 531 swaps, 60 larger drives, 5 clock swaps; every signal net routed again, 0 router markers | closure-build-4 | bba54d7 |
| Top slew at SS | at most 320 ps | 303.6 ps at worst | closure-build-4 | bba54d7 |
| Top port skew | within 44.45 ps of the mean | 43.1 ps | closure-build-4 | bba54d7 |
| Top DRC and LVS | no marker beyond a stock block's | 0 (183 of 912 windows) and 0 | closure-build-4 | bba54d7 |
| Top router markers, ECO route included | none | 0 | closure-build-4 | bba54d7 |
| Top static IR drop | 2% (share of 3%) | 1.27% (VDD) and 1.69% (VSS) | closure-build-4 | bba54d7 |
| Top die area | at most 86,196 um2 | 86,195.4 um2 | release-build-3 | 7cbd085 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks (release 1.0: with the release bars, release-build-3) | closure-build-4 | bba54d7 |
| Top scan chains | every flip-flop on a chain that shifts | 9 chains, longest 3,165 flip-flops, shift clean | top-fence-1 | 085fab8 |
| Flat timing of both levels | met at SS / FF | fails at func SS (open: figure in signoff/pending, row flat-timing); func FF and shift pass | closure-build-4 | bba54d7 |
| Tile budgets on the routed top | met | three pins miss at SS (open: figures in signoff/pending, row tile-budgets); all met at FF | closure-build-4 | bba54d7 |
| Clock arrival, tiles against the top's registers | balanced | tiles 639.7 ps mean at SS, 7.5 ps after the hop registers and 21.1 ps after the element port registers; spread 30.8 ps | closure-build-1 | 2d6ea99 |
| Channels between tiles | at most 10 um | 7.25 um between columns, 7.68 um between rows | release-build-3 | 7cbd085 |
| M6 tracks kept free | one third | 33.3%, in full-width bands | top-place-2 | b12e8f2 |
| Planned size at 16 lanes | about 396,000 cells (estimate) | corrected to 305,995 placed, 271,208 logic cells (doc/plan.rst) | signoff-tile-4, signoff-top-6 | 9d0a904 |

The records in runs/ hold the tool's lines, the diagnosis and the figures, and runs/runs.rst the
table of runs.

## Status

Closed: the specification (doc/plan.rst, doc/interface.rst, doc/design_review.rst) and the
integration notes (doc/integration.rst), the reference model and its vectors, the RTL of every unit
at 16 lanes, the top bench (eleven runs) and the tile's bench at its own ports, the proofs of the two
surviving mutants, the constraints of both levels in modes func and shift, the tile from RTL to GDS
with SIGNOFF PASS under the release bars, the top from RTL to GDS with its timing met in sign-off,
the ECO stage on the routed top (hold and slew buffers, setup by swaps, clock swaps only where
the clock is the cause, every signal net routed again from its guides), the timing views of both levels (derated
checks over slew, the latest and earliest clock-to-output, the top's ports related to clk or
reg_clk), the hand-off views committed in views/ and held by sign-off's rebuilt check, the bench on
the final netlists of both levels, the hand-off set with its read-back (make handoff), the
project's own checks, each seen to fail on its bad input, and release 1.0 (doc/release.rst), whose
clean build gave SIGNOFF PASS with the release bars on both levels in one run.

Open. The checks of `make checks` that main fails or could not run stand in signoff/pending, a
row each with its figure and cause: flat-timing, tile-budgets and view-correlation. Also open:

- Build rb5 is not one run of one commit: a clean build of 4d25436 through the ECO's first
  round, then the ECO of bba54d7 and every stage after it in the same cache (runs/closure-build-4.rst).
  Up to the ECO its slack and wire length at each stage equalled build rb3's, but a single
  `make signoff` of main from an empty cache, and that it repeats sign-off's rebuilt and record
  figures, are not shown. The tile repeated to the byte again.
- The new buffers of the ECO are still legalized up to 63.4 um from where they were put (103 of
  613 ECO cells more than 10 um from their nearest load in a hand run on rb3's round 1,
  runs/closure-build-3.rst); their cost in timing was not examined.
- The top's port skew is 43.1 ps against the 44.45 ps limit (u_spine.lane_valid, 43.1 ps after the
  mean), its worst slew 303.6 ps against 320 ps and its hold at FF +2.6 ps. The ECO's
  second round routes every signal net again and no round checks what that route moves (build C2
  lost a pin to 333 ps that way, runs/top-fence-3.rst).
- The ECO's routes destroy every signal net's wires and route them again from the guides, because
  the incremental route stopped twice on DRT-1231 at untouched pins (runs/top-fence-3.rst).
- The tiles' clock pins, after the alignment of runs/tile-budgets-2.rst, arrive 7.5 ps after the
  hop registers at SS and spread over 30.8 ps (closure-build-1). Global route's clock estimate is
  18 to 38 ps later than the routed clock on every group, and the groups move by up to 19.7 ps
  against each other (runs/closure-build-2.rst).
- The top's DRC ran on the share of windows that sign-off samples.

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
| `make signoff-tile`, `make -j2 -k signoff` | the tile, or both levels, rebuilt to GDS and signed off, then `make checks` (106 minutes in release-build-3; -j2 runs the tile's sign-off beside the top's flow, -k runs every check past a listed miss; `SIGNOFF_FLAGS=--release` signs both levels off under the release bars) |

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
| doc/ | the plan, the interface, the review table, the integration notes and the release notes |
| runs/ | records of the runs that decided something, and the layout pictures |
