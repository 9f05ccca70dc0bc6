top-fence-1: fences for the sequencer and the result FIFO
=========================================================

On the placed top of release 1.0 (top-route-3) the sequencer and its result FIFO spilled out of the
11.664 um west region into the south strip under column 0: 481 of the FIFO's 616 cells lay there,
up to x = 78.6 um, beside the hop registers of column 0 and under the east-west tree routes. The
flow now builds two exclusive regions (flow/scripts/top_fence.tcl), each of one box:

- fifo_fence, the south-west corner: from the core's west edge along the south strip, up to two
  rows below the lowest hop register that flow/scripts/top_spine.tcl fixes under column 0's south
  tile, and as far east as the FIFO's synthesized area needs at 35% utilization (to x = 71.334 um,
  y = 14.58 um). It lies between the res_* pins and tile 15's node_sum pins, from which the FIFO
  is written, and holds the whole FIFO with its output register;
- seq_fence, the west region above it, up to the lowest AXI pin (y = 96.12 um), beside the cmd_*
  pins, for the command queue, the pending entries and the sequencer's control.

A cell joins a fence by name (the sequencer's registers and clock gates that the spine placement
has not fixed) or by reach: a cell without a register's name whose outputs reach only the FIFO's
registers and res_* joins the FIFO's fence, and one that reaches the sequencer's other registers or
cmd_ready joins the sequencer's; logic shared with the spine, the tiles or the AXI registers stays
free. Cells that later stages make (port, repair, clock and hold buffers) join a fence before each
legalization when they stand in it, connect to its members alone, or stand over a tile next to it
(flow/scripts/top_fence_procs.tcl, which wraps detailed_placement in every stage from placement to
the ECO).

Attempts, judged at placement
-----------------------------

Each row is a placement of the top against the same tile views, timed at SS with ideal clocks by
the flow's report (3_top_timing.rpt, slack in ps per path group). The reference is the flow without
fences; a run of it on four threads (variant nof4) equals the eight-thread placement of
release 1.0 figure for figure, so the thread count is not a cause of what follows.

==========================================  =========  =====  =====  =====  =====
Path group                                  no fence   swf    swf2   swf3a  swf3
==========================================  =========  =====  =====  =====  =====
tile sum to hop register                    462.7      357.5  281.0  -      463.1
hop register to tile node input             84.8       29.0   35.4   47.7   85.2
element register to tile lane input         148.2      93.8   109.5  -      148.6
lane_valid and lane_last broadcast          107.4      -74.7  -127.0 107.0  113.2
elem_valid input                            71.6       70.9   70.4   68.5   60.7
reset copies to tiles                       206.6      181.6  179.3  -      215.0
tile 15 result to result FIFO               493.9      490.9  507.7  -      520.0
result outputs                              243.4      170.9  248.2  -      211.2
command inputs                              165.7      156.2  161.5  -      164.5
WNS                                         +71.6      -74.7  -127.0 +47.7  +60.7
==========================================  =========  =====  =====  =====  =====

- swf: one L-shaped region (the west region up to the AXI pins and the south strip to x = 36.7 um)
  built before global placement. The global placer spreads a region's cells over its bounding box
  (GPL-0015 gave 3,289.7 um2 against 1,330 um2 of the L), so members landed over tile 15 and the
  legalizer failed on three repair buffers there (DPL-0036); once buffers over a tile next to the
  fence were adopted, it failed on six cells that straddled the boundary between the L's two boxes
  (DPL-0008, region check). The rest of the top placed worse: the lane_valid broadcast lost 182 ps
  and the hop registers' inverters stood about 11 um from their registers.
- swf2: two one-box regions, still built before global placement. No cell strayed, but the broadcast
  lost 234 ps and the hop paths 49 ps: with regions, the placer runs a solver for each region and
  the top-level one places the rest differently.
- swf3a: the same two regions built after global placement, before the first legalization. The rest
  of the top placed as without fences, but the hop paths of column 0 lost 37 ps: the scan chains had
  been stitched by location before the fences moved the members, and hop[15].b[62]'s scan output
  drove 13.9 fF towards a FIFO register that the legalizer had moved away.
- swf3: the fences are built at the end of global placement, each member is moved to the nearest
  point of its fence and every other cell out of them, and only then are the chains stitched, the
  ports buffered and the cells legalized. The FIFO's corner held its synthesized area at 50%. 785 members moved in and 247 other
  cells out, the legalizer moved a cell 0.4 um on average and 25.6 um at most, and 3,592 members lay
  inside their fences and none outside. Every path group is within 11 ps of the placement without
  fences; elem_valid into lane_last, a north-edge input, is the worst, 10.9 ps down.

Routing at 50%
--------------

The swf3 flow, with the FIFO's corner at 50% (to x = 50.436 um), ran through the clock tree and
global route in a full build of commit 412228d. Global route ended without overflow after four
extra iterations, as release 1.0's did, and its repair left setup at +10.9 ps and hold at +10.2 ps.
The clock tree's hold repair put 1,852 hold buffers in the fences (1,113 in the sequencer's, 739
in the FIFO's). Measured on the global route's database, by cell centre:

==================================  ==============  ==============
Area                                Cell area       Pins per um2
==================================  ==============  ==============
FIFO corner (to x = 50.436 um)      64.6%           22.3
sequencer fence (west region)       53.2%           17.4
north strip (element registers)     30.7%           13.2
middle channel                      24.7%           7.4
==================================  ==============  ==============

Detailed routing did not converge:

::

    release 1.0   [INFO DRT-0199]   Number of violations = 7572.   1515.   913.   70.   9.
    412228d       [INFO DRT-0199]   Number of violations = 3985.   3034.  2094.  1768.
                  Completing 90% with 1730 violations.   (5th iteration, 66 minutes in)

The third iteration took 14 minutes for 33 minutes of processor time, so a few workers carried the
run, and the count stalled near 1,730. The run was stopped. The corner is the likely cause: its
pin density is 69% above the north strip's, the densest region outside the fences. The router's
markers were not located, since the run stopped before it wrote them. The flow now sizes the corner
at 35% (TOP_FENCE_UTILIZATION), to x = 71.334 um, 2 um short of tile 15's east edge.

Routing at 35%
--------------

With the corner sized at 35% (to x = 71.334 um) the flow stopped twice before detailed routing:

- The clock tree stage's legalizer found no site for one hold buffer (hold7127) within its default
  reach of 500 sites and 100 rows (DPL-0036). Every legalization now may move a cell 110 um
  sideways and 60 um up or down; the stage's largest move was then 44.3 um.
- The same stage's repair sized hop[15].b[54] up to SDFHx4, which then overlapped its fixed
  neighbour under column 0 (DPL-0033). Firm registers that overlap a resized neighbour are now
  released to the legalizer first, as the global route stage releases every firm register.
- Global route ran 30 extra iterations without clearing its overflow, took the non-default rule
  off clknet_0_clk, and stopped with GRT-0183 (heap underflow) on delaynet_50_clk. The same
  database, with the rules taken off every clock net, routed with no overflow after four extra
  iterations. The flow now takes the clock tree's non-default rules off before global route.

The build at 35%
----------------

The flow of commit 085fab8 (pictures as af0819c) then ran from the clock tree through sign-off in
the build cache, at eight threads a stage, twelve for detailed routing and fourteen for the ECO's
routes:

- clock tree: setup +11.9 ps, hold -3.3 ps; 2,203 new cells joined the fences, most of them hold
  buffers on the paths into the sequencer;
- global route: no overflow after four extra iterations, setup +9.1 ps, hold +6.7 ps; the FIFO's
  corner at 49.4% of its area and 17.9 pins per um2, the sequencer's fence at 53.7% and 17.7;
- detailed route: 0 violations after 15 iterations in 27.9 minutes (7,563, 1,659, 1,388, 391, 283,
  185, 172, 169, 143, 93, 87, 32, 30, 0);
- ECO: before it setup -9.1 ps at SS and hold -8.1 ps at FF; round 1 chose 553 hold buffers
  (most at the FIFO's entries, written from tile 15), 206 slew buffers and 17 data-path and 4
  clock swaps, round 2 three data-path swaps; after it setup +1.0 ps and hold +7.0 ps;
- final report on each corner's own extraction: setup +5.5 ps at SS, hold +7.0 ps at FF.

The first sign-off run of the build (with --record, which renewed runs/signoff.csv: wire length
+5.6%, cell area 3,627.2 um2) failed only its rebuilt check, because views/lib/vru_top_*.lib still
held release 1.0's timing. With the views renewed from build/handoff, a second run (signoff run
signoff/vru_top.toml, out build/signoff/vru_top-2) gave:

::

    SIGNOFF PASS vru_top: 31 passed; not applicable: frozen, antenna, faults
    setup/func/SS   0.005468 ns  u_spine.hop[10].b[54]$_DFF_P_/QN to u_tile_10/node_b[54]
    hold/func/FF    0.006959 ns  u_sequencer.u_result_fifo.storage[0].data[26]$_DFF_P_/QN to
                                 u_sequencer.u_result_fifo.out_data[58]$_DFF_P_/SI
    slew/func/SS    0 pins over; worst place2979/A 0.3097 ns (at most 0.32)
    drop/VDD 1.4253 %, drop/VSS 1.5517 % (at most 2)

The tile's sign-off in the same make run gave SIGNOFF PASS (28 checks) with its figures unchanged.
The project's checks (make checks) passed but for the two listed misses. Flat timing passes:
func SS setup +3.7 ps and hold +17.4 ps, func FF setup +168.6 ps and hold +6.4 ps, shift alike.
The view is more than 5 ps kinder than flat on four classes: lane inputs' hold at SS 5.2 ps
(u_tile_15/lane_valid), lane sums' hold at SS 6.8 ps and setup at FF 10.6 ps, port-fed scan
inputs' hold 13.5 ps at SS. The budgets are missed as before: node_a arrives up to 310.1 ps after
the tile's clock at SS against 100 ps, and the lane sums are required up to 108.5 ps after it
against 0.

The clock estimate before detailed routing came closer to the routed clock. Mean arrival at SS in
ps, from the flow's reports at global route and after the ECO:

==========================  =========  =========  =========  =========
Stage                       top        tiles      sequencer  reg_clk
==========================  =========  =========  =========  =========
global route                609.1      602.0      589.5      598.1
routed, after the ECO       590.4      574.6      581.2      580.0
==========================  =========  =========  =========  =========

Global route is now 18.7 ps late on the top's registers, where clock-diagnosis-1 found about 58 ps,
and it puts reg_clk within 0.6 ps of its routed offset against the top's registers. The tiles
(-7.1 ps at global route, -15.8 ps routed) and the sequencer (-19.6 and -9.2 ps) are still 8 to
10 ps off. The clock nets lost their double spacing before global route in this build, which is
the likeliest cause of the change, but no run separated it from the fences.

Not done here: a project check that reads the fences from the routed database; the legalizer's own
region check (DPL-0008, which stops the stage) and the placement report's fence_members_outside
stand in for it.
