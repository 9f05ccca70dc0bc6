# Erfurt-VRU

Erfurt-VRU is the FP64 vector reduction unit of a vector core. It sums the active elements of a
vector register and a scalar in IEEE 754 binary64, rounding to nearest even at every add in a fixed
order, and returns the sum with the command's tag and the merged exception flags. It is built for
ASAP7 at 1.125 GHz (889 ps) as sixteen identical lane tiles (vru_tile), hardened once, under a control
top (vru_top) that holds the spine, the sequencer and the AXI4-Lite registers.

![Routed top: sixteen tiles in two rows of eight, the west region at the left](runs/vru_top_routed.png)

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

The tile's port budgets are now windows that both levels can keep (doc/plan.rst, Port budgets),
the top's flow times the tiles through views that hold them, and every tile and clock gate on clk
is clocked with the latest of them (runs/tile-budgets-2.rst). A build of that flow (B1, flow of
commit ea72368) gave the tile SIGNOFF PASS (29 checks) and brought the worst tile budget miss from
210 ps to 8 ps, but the top's sign-off failed on two checks: routing (3 spacing markers against
tile 15's west edge) and electrical (26 pins over the 320 ps slew limit, worst 361.2 ps). Its
timing checks pass. The last top flow signed off is that of commit 085fab8; the flow at the head
of main is not signed off.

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
| Tile setup / hold, extracted | met at SS / FF | +19.8 ps / +8.4 ps, against the budget windows | tile-budgets-2 | 0122fe0 |
| Adder stage balance, routed tile | within 133 ps | 22.1 ps lane, 38.3 ps node | release-build-3 | 7cbd085 |
| Adder flip-flop fan-out | at most 24 sinks | 9 | release-build-3 | 7cbd085 |
| SLVT share, routed tile | at most 25% of cells | 0.58% | release-build-3 | 7cbd085 |
| Tile utilization, routed | 58% | 59.1% | tile-budgets-2 | 0122fe0 |
| Tile die area | at most 3,775 um2 | 3,774.9 um2 | release-build-3 | 7cbd085 |
| Tile static IR drop | 1% (share of 3%) | 0.29% | release-build-3 | 7cbd085 |
| Tile DRC and LVS | no marker beyond a stock block's | 0 (36 of 49 windows) and 0 | release-build-3 | 7cbd085 |
| Tile scan chains | every flip-flop on a chain that shifts | 4 chains of 317 and 318, clean | release-build-3 | 7cbd085 |
| Control outputs after reset | known | known after both resets | release-build-3 | 7cbd085 |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks (release 1.0: with the release bars, release-build-3) | tile-budgets-2 | 0122fe0 |
| Tile view against the flat netlist | no kinder than flat, within 5 ps | within 5 ps on all classes but four: lane inputs' hold 5.2 ps and lane sums' hold 6.8 ps at SS, lane sums' setup 10.6 ps at FF, port-fed scan inputs 13.5 ps (open) | top-fence-1 | 085fab8 |
| Top setup / hold, extracted, through the tile's views | met at SS / FF | +5.5 ps at SS, +7.0 ps at FF | top-fence-1 | 085fab8 |
| Top ECO | mends the routed top | 759 buffers routed (553 hold, 206 slew; 0 router markers), 24 swaps | top-fence-1 | 085fab8 |
| Top slew at SS | at most 320 ps | 309.7 ps at worst | top-fence-1 | 085fab8 |
| Top port skew | within 44.45 ps of the mean | 30.5 ps | top-fence-1 | 085fab8 |
| Top DRC and LVS | no marker beyond a stock block's | 0 (183 of 912 windows) and 0 | top-fence-1 | 085fab8 |
| Top router markers, ECO route included | none | 0 | top-fence-1 | 085fab8 |
| Top static IR drop | 2% (share of 3%) | 1.43% (VDD) and 1.55% (VSS); the tile's 0.29% | top-fence-1 | 085fab8 |
| Top die area | at most 86,196 um2 | 86,195.4 um2 | release-build-3 | 7cbd085 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks (release 1.0: with the release bars, release-build-3) | top-fence-1 | 085fab8 |
| Top sign-off, budget windows and tile clock alignment | SIGNOFF PASS | failed: routing, 3 markers beside tile 15; slew, 26 pins over 320 ps, worst 361.2 ps; every timing check passes (open) | tile-budgets-2 | ea72368 |
| Top router markers, channel capacity halved beside column 0 | none | 2 after detailed route (B1: 6); the ECO's route was stopped unfinished (open) | top-fence-2 | a2c73c0 |
| Top scan chains | every flip-flop on a chain that shifts | 9 chains, longest 3,165 flip-flops, shift clean | top-fence-1 | 085fab8 |
| Flat timing of both levels | met at SS / FF | setup +3.7 ps at SS, hold +6.4 ps at FF, func and shift | top-fence-1 | 085fab8 |
| Tile budgets on the routed top | met | three pins miss at SS: node_sum[11] of tile 0 held 8.0 ps too long, node_a[0] of tile 6 5.2 ps late, lane_sum[1] of tile 6 2.7 ps; all met at FF and in shift (open; top-fence-1 missed by up to 210 ps against the former budgets) | tile-budgets-2 | ea72368 |
| Clock arrival, tiles against the top's registers | balanced | tiles 9.8 ps after the hop registers and 23.4 ps after the element port registers; spread 35.3 ps | tile-budgets-2 | ea72368 |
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
the ECO stage on the routed top (hold and slew buffers routed into the untouched database, setup by
swaps, clock swaps only where the clock is the cause), the timing views of both levels (derated
checks over slew, the latest and earliest clock-to-output, the top's ports related to clk or
reg_clk), the hand-off views committed in views/ and held by sign-off's rebuilt check, the bench on
the final netlists of both levels, the hand-off set with its read-back (make handoff), the
project's own checks, each seen to fail on its bad input, and release 1.0 (doc/release.rst), whose
clean build gave SIGNOFF PASS with the release bars on both levels in one run.

Open. Sign-off measures none of these, and signoff/pending is empty:

- The tile's view stays within 5 ps of the flat netlist on every class of boundary path but four
  (top-fence-1; on build B1 lane inputs' SS hold 5.1 ps, lane sums' SS hold 7.4 and FF setup 15.0,
  node sums' SS hold 5.6, scan inputs' setup 19.8 ps). runs/view-correlation-2.rst finds three
  causes: the view's single, late pin capacitance (a capacitance range fixes all but two classes,
  tried on copies of the views), the lane sums' output buffers 1 kohm from their pins inside the
  tile (a tile flow fix), and port delays that count from different registers in the two runs (a
  fix in the comparison). None is built yet. `make view-correlation` fails on them.
- The top's sign-off of the budget-window flow fails (runs/tile-budgets-2.rst): 3 Metal_Spacing
  markers beside tile 15's west edge, and 26 pins of the read pointer's net over the 320 ps slew
  limit (361.2 ps), whose ECO buffer was placed 40 um from its loads. runs/top-fence-2.rst traces
  both to the scalar multiplexer, placed under column 0 so that its inputs run down the channel
  beside tile 15. Moving it into the sequencer's fence congested global route (taken out).
  Halving the channel's global route capacity left 2 markers after detailed route. The ECO now
  places slew buffers at groups of loads, routes afresh the nets of markers against a tile with
  the edge blocked, and names pins whose nets it must route afresh (DRT-1231); its route on
  build C2 was stopped unfinished at the end of the session, so the top has no sign-off verdict
  at main's head.
- The top misses the tile's budget windows on three pins at SS, by 8.0, 5.2 and 2.7 ps
  (make tile-budgets); top-fence-1 missed the former 100 ps budgets by up to 210 ps. The tile
  allows the node inputs 140 ps, its first node stage's limit (runs/tile-budgets-1.rst and -2).
- Flat timing, the view correlation and the other project checks were not run on the budget-window
  build, and the top's hand-off views were not written from it: the committed views/lib/vru_top_*
  are top-fence-1's.
- The tiles' registers are clocked 17.5 ps before the top's on average at SS (eco-checks-2). Global
  route foresees that offset but the clock-tree stage, which balances the tiles, does not. The
  platform's layer resistances lie 13 to 55% above the extraction rules' on M2 to M4, the clock
  nets' capacitance 26% below, and the tree builder itself spreads the tiles' clock pins over
  72 ps (runs/clock-diagnosis-1.rst). Calibrating the layer resistances, and balancing the tiles
  again after global route, are the fixes. A prototype of the balance narrowed the tiles' spread
  from 72.2 to 44.9 ps at the clock tree, with setup and hold unchanged. A clock tree of the
  tiles' own, an H-tree per row (runs/tile-clock-1.rst, commit 5bcf7e8), brought them within 2 ps
  of each other at the clock tree stage, but 41.7 ps apart once routed, the north row up to 44 ps
  after the top's registers, and the ECO then needed 2,804 hold buffers at the tiles' inputs. Its
  spans of up to 137 um between buffers leave the branch delays to the layers that the router
  chooses. With repeaters at most 35 um apart the routed tiles stayed within 16.9 ps of each other
  but came 14.9 ps after the top's registers, and the ECO chose 1,046 hold buffers. The tree was
  taken out of the flow again (e8a9cc2). The flow now brings every tile and clock gate on clk to the
  latest of them after the tree (flow/scripts/top_tile_align.tcl): in build B1 the routed tiles
  came 9.8 ps after the hop registers, and the ECO's first round chose 53 hold buffers
  (runs/tile-budgets-2.rst).
- The sequencer and the result FIFO are now fenced (doc/plan.rst, Floorplan; runs/top-fence-1.rst):
  the FIFO in the south-west corner under column 0, the rest of the sequencer in the west region.
  Release 1.0's layout has no fences. The FIFO's corner is sized at 35% of its synthesized area;
  at 50% the corner stalled detailed routing. The flow now also takes the clock tree's
  non-default rules off before global route, which global route needed with the fences, and
  global route's clock estimate came within 18.7 ps of the routed clock (about 58 ps before). No
  run separated the two effects.
- The ECO's hold buffers at the command entries (171 of 222) serve the port margin of paths from
  cmd_*; the ECO reads its constraints before extraction, so its reference register for the port
  budgets rests on estimated wires.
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
