Erfurt-VRU plan
===============

Erfurt-VRU is the FP64 unordered vector reduction unit of a vector core. The processor has eight
vector cores with one unit each. The unit adds the active elements of a vector register and a
scalar in IEEE 754 binary64 and returns the sum with the command's tag and the merged exception
flags. It is built from LANES identical lane tiles (vru_tile) under a control top (vru_top) and is
closed at 1.125 GHz (889 ps) on ASAP7. LANES is 16 as planned, and 12 or 14 may be chosen after the
first synthesis. The ports and registers are specified in doc/interface.rst.

Reduction order
---------------

The reference model fixes the order of the adds, and the hardware performs them in that order, so
you can compare the results bit for bit. Element i of a command goes to lane i mod LANES in beat
i div LANES, and beat b goes to accumulator b mod 4 of its lane. The adds then run as follows:

1. Each lane adds its beats, in beat order, into its four accumulators. The accumulators start a
   reduction at -0.0.
2. Each lane folds its accumulators as (acc0 + acc1) + (acc2 + acc3).
3. A tree of four levels joins the lanes. Level 1 adds lanes 2j and 2j+1, level 2 adds the level-1
   sums 2k and 2k+1, and so on. With fewer than 16 lanes, a missing operand is -0.0.
4. A last add takes the tree sum and the command's scalar.

An element that is masked off, or that lies at or beyond the command's length, enters its adder as
-0.0. The adds of the pipeline therefore take place whatever the data and the mask, and the
association order never depends on them.

-0.0 is the identity of round-to-nearest-even addition. For a nonzero x, x + (-0.0) is exact and
equals x, and the sign rule for exact zero sums gives +0.0 + (-0.0) = +0.0 and -0.0 + (-0.0) = -0.0.
Neither case raises a flag. A quiet NaN x gives the canonical NaN without a flag, and that is x
itself whenever x is the output of an add.

Each add rounds to nearest even and handles subnormal operands and results without flushing. Any
NaN result is the canonical quiet NaN 0x7FF8000000000000. The unit reports three flags:

====  ======================================================================================
Flag  Raised by an add when
====  ======================================================================================
NV    an operand is a signalling NaN, or the operands are infinities of opposite sign
OF    both operands are finite and the rounded sum overflows to an infinity (NX is raised too)
NX    the rounded sum differs from the exact sum
====  ======================================================================================

A quiet NaN operand gives the canonical NaN without a flag, and an infinity plus a finite number
gives the infinity without a flag. An add divides nothing, so divide-by-zero cannot occur.
Underflow is signalled only for a tiny result that is also inexact, and a tiny sum of two binary64
numbers is always exact. Both operands are integer multiples of :math:`2^{-1074}`, so the sum is one
too, and any such multiple below :math:`2^{-1022}` in magnitude is a subnormal that binary64
holds exactly. The flags of all adds of a reduction are ORed into its result and into the sticky
FLAGS register.

Pipeline and latency
--------------------

All lanes receive the same beats, so all lanes finish in the same cycle and both operands of
each tree node arrive together. Once the sequencer has started a reduction, its timing is fixed up
to the result register, and there is no handshake inside the tree.

Cycles are counted in clock edges. T is the edge of the last element handshake (elem_valid and
elem_ready both high). An add issues at edge X when its operands stand at the adder's first stage in
the cycle after X, and its sum is in the adder's output register at edge X+4.

=============  =====================================================================================
Edge           Event
=============  =====================================================================================
T              The element port registers beside each tile capture the last beat, and the lane adder
               issues it. The lane_valid and lane_last registers are set.
T+3            The fold issues the accumulator pair that is complete first.
T+4            The last beat's sum is in the output register. The fold issues the other pair.
T+7, T+8       The two pair sums are in the output register.
T+8            The final fold add issues, with the first pair sum held and the second by bypass.
T+12           The lane sum is in the lane adder's output register.
T+13, T+17     Level-1 hop register in the spine, then the level-1 sum.
T+18, T+22     Level-2 hop register and sum.
T+23, T+27     Level-3 hop register and sum.
T+28, T+32     Level-4 hop register and sum.
T+33, T+37     The scalar hop register takes the tree sum and the scalar, then the scalar sum.
T+38           The result register at the west edge loads, and res_valid is high from this edge.
T+39           First edge at which the result handshake can happen.
=============  =====================================================================================

The latency is the count of edges from the last element handshake to the result handshake with
res_ready high. It adds up to 39 against the limit of 40:

- 12 edges in the lane. The last beat's add ends at T+4, the pair adds issue at T+3 and T+4 and
  end at T+7 and T+8, and the final fold add issues at T+8 and ends at T+12.
- 5 edges for each of the four tree levels, one for the hop register and four for the adder.
- 5 edges for the scalar add, in the same way.
- 1 edge for the result register and 1 for the handshake.

The last four beats go to four different accumulators, and their sums reach the output register
at T+1 to T+4. The pair that holds the last beat's accumulator is complete at T+4, and the other
pair by T+3. The lane issues the pairs at T+3 and T+4 whatever the length, so the timing after T
depends neither on the length nor on the data. With fewer than four beats, the unused
accumulators read as -0.0.

The tile inputs that feed an adder come straight from spine registers beside the tile's pins,
and the tile registers none of them. Each hop therefore has exactly one register. A register added
anywhere on this path, or a fold that waits for all four accumulators before it issues, uses up the
margin or breaks the limit. elem_valid reaches the tiles too late to gate the element port
registers. The port registers load whenever elem_ready is high, and elem_valid is registered once
beside its pin and reaches the lane's first-stage valid bit one cycle later.

A command of length 0 has no beats. The sequencer sends it as a fold of four empty accumulators.
When the lane adders are free, lane_last is set at edge C+1 after the command handshake at edge C,
and C+1 takes the place of T. Its result handshake comes at C+40 at the earliest, so its latency,
counted from the command handshake, is at most 40.

Issue interval
~~~~~~~~~~~~~~

A beat issues into the lane adder at the edge of its handshake and cannot wait. The fold takes the
lane adder at T+3, T+4 and T+8 and reads the accumulators that the next reduction will use. To keep
the next reduction's beats away from the fold, elem_ready is low at edges T+1 to T+8, and the next
first beat is taken at T+9 at the earliest. A reduction of B beats (ceil(length/LANES)) is thus
issued every B+8 cycles. At 16 lanes a 256-element reduction has 16 beats and issues every 24
cycles. A reduction of length 0 counts as B = 1.

Reductions in flight and result credit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The shortest interval is 9 cycles and the latency is 39, so up to five reductions are in flight.
The result FIFO holds eight results, including the one at the port. The sequencer starts a
reduction only while the reductions in flight plus the results held in the FIFO are fewer than
eight. When res_ready is low, results wait in the FIFO, and no result is dropped or overwritten.

The adder
---------

The adder (vru_fp_add) has four stages, because the accumulator count equals its depth and the
model's association order depends on it. The worst path known from the references is the exponent
compare that drives the operand swap across the full significand at the head of the alignment
shift. The stages are split as follows:

1. Alignment. Both exponent differences are computed in parallel, and both significands are shifted
   at once. The order is taken only after the shifters, so the swap leaves the head of the path
   (method 3 of "The float add and the exponent alignment: the known methods", section 2). The
   shift amount comes from the low bits of each difference, with a saturation flag beside it for
   differences that shift every bit out (method 5 of the same section). The sticky bit is computed
   beside the shifter.
2. Add with leading-zero anticipation. A near path handles effective subtraction with an exponent
   difference of at most one, and its leading-zero anticipator works beside the add. This takes the
   full normalization shift off the far path, as the two-path adder of method 8 of the same section
   and of "Redundant Data Formats for Faster Floating Point Addition", section I, describes.
3. Normalization.
4. Rounding to nearest even, the special cases and the flags.

In the lane, a 3:1 or 4:1 operand multiplexer in front of the first stage selects the beat, the
accumulator register or the bypass from the output register. It takes about 60 ps of the first
stage. Each stage's registers are clock-gated by the valid bit that enters the stage, and the output
register holds its value while no add completes, because the lane reads it as a bypass.

Stage budget
~~~~~~~~~~~~

Each stage has about 700 ps of logic at the slow corner. The component values come from the kit's
LVT sequential library at SS (asap7sc7p5t_SEQ_LVT_SS_nldm_220123, 0.63 V, 100 C). Each is the
larger of rise and fall at a 40 ps clock transition, with a 40 ps data transition for constraints
and a 5.76 fF load for delays (11.52 fF for the clock gate).

=================================================  ==============================================  ======
Component                                          Cell and table                                  ps
=================================================  ==============================================  ======
Clock-to-output, plain flip-flop                   DFFHQNx1_ASAP7_75t_L, CLK to QN, cell_rise      93
Clock-to-output, scan flip-flop                    SDFHx1_ASAP7_75t_L, CLK to QN, cell_rise        94
Setup, plain flip-flop                             DFFHQNx1_ASAP7_75t_L, D, setup_rising           11
Setup, scan flip-flop with SE low                  SDFHx1_ASAP7_75t_L, D, setup_rising             25
Clock gate insertion                               ICGx2_ASAP7_75t_L, CLK to GCLK, cell_rise       50
=================================================  ==============================================  ======

All flip-flops are scan flip-flops, and the scan multiplexer costs 14 ps of setup (25 ps against
11 ps) and 1 ps of clock-to-output. Launch and capture registers of consecutive stages are gated by
different clock gates, which lie below the last common point of their clocks. The 5% OCV derate
acts late on the launch clock and early on the capture clock, and the two gates cost 10% of 50 ps.
The budget follows:

=================================================================  ======
Step                                                               ps
=================================================================  ======
Clock period                                                       889
Setup uncertainty                                                  -27
Setup of the scan flip-flop (11 ps and 14 ps of scan multiplexer)  -25
OCV on the two clock gates                                         -5
Left for clock-to-output and logic at the late derate              832
Divided by 1.05 for the 5% OCV on the data path                    792
Clock-to-output of the scan flip-flop                              -94
Logic per stage                                                    698
=================================================================  ======

The four stages' worst setup arrivals on the routed database, at the slow corner, must lie within
133 ps (15% of the period) of each other. Each adder is balanced against its first stage,
because the lane adder's first stage also holds the operand multiplexer. No adder flip-flop may
drive more than 24 sinks. Clones are made from placed timing and keep names that equivalence can
map. Hold is checked at the FF corner with 8 ps of uncertainty.

Units
-----

There are no memories. Queues are built from flip-flops. Clock gates are instantiated through one
wrapper around ICGx2_ASAP7_75t_L, with its test enable on scan_en. Datapath registers have no
reset. Only valid bits, counters, queue pointers and the AXI4-Lite registers are reset.

================  ================  ==========================  ==============================================
Unit              Module            Where it sits               Contents
================  ================  ==========================  ==============================================
FP64 adder        vru_fp_add        tile, twice                 the four stages described above
Lane accumulator  vru_lane          tile                        beat counter, four accumulators with the
                                                                bypass from the adder output, fold sequencing,
                                                                lane flags
Tree node         vru_node          tile                        the second adder, with the operand flags
                                                                carried beside it
Lane tile         vru_tile          hardened once, placed       one lane accumulator and one tree node, the
                                    LANES times                 same in all copies
Spine             vru_spine         top, in the north strip,    element port registers, the lane_valid and
                                    the middle channel and      lane_last registers, one hop register per
                                    the south strip             tree node with the OR of its operands' flags,
                                                                the scalar hop register
Sequencer         vru_sequencer     top, west region            command queue (4 entries), beat count, tail
                                                                mask, scalar and tag queue, result credit,
                                                                flag event
Result FIFO       vru_result_fifo   top, west region            8 entries, the last of which is the result
                                                                register beside the result pins
Registers         vru_regs          top, west region            AXI4-Lite slave on reg_clk, CTRL, FLAGS, INFO,
                                                                irq
Reset pipeline    vru_reset_pipe    top, beside the rst_n pin   the registered rst_n, of equal depth to all
                                    and beside each tile        clk-domain flip-flops
Clock gate        vru_clock_gate    wherever registers are      wrapper of the integrated clock gate
                                    gated
================  ================  ==========================  ==============================================

A tile does not know its position in the tree, and all copies are the same.

Clocks
------

=========  =========  ========  ==================================================
Clock      Port       Period    Domain
=========  =========  ========  ==================================================
clk        clk        889 ps    tiles, spine, sequencer, result FIFO
reg_clk    reg_clk    1.778 ns  AXI4-Lite registers and irq
=========  =========  ========  ==================================================

reg_clk is divided by two from clk outside the unit and arrives at a separate port with its rising
edges on rising edges of clk. The constraints define it as a clock generated from clk, so all paths
between the two domains are timed as synchronous and no synchronizer is used. You must deliver
reg_clk within 30 ps of clk at the ports, early or late. The constraints of the flow and of sign-off
add this skew to the uncertainty between the two clocks in both directions:

=========================================  ==============  ==============
Paths                                      Setup (ps)      Hold (ps)
=========================================  ==============  ==============
Within clk, within reg_clk                 27              8
From clk to reg_clk, from reg_clk to clk   57              38
=========================================  ==============  ==============

A flag event in the clk domain is held for two clk cycles so that exactly one reg_clk edge takes it
into FLAGS. The sequencer uses CTRL.ENABLE as a timed level.

At the top, the tree builder's tree reaches the tile clock pins and the clock gates, balanced with
the insertion delay of the tile's view. It does not weigh a tile's insertion delay against a clock
gate's own subtree, which left a tile's element port registers up to 110 ps after the tile's
registers. After it, each tile clock pin and each clock gate of the spine that is early gets a chain
of buffers in front of it, until every tile, counted with its mean register latency, and every
gated group of the spine lie within about half a stage of the latest of them at the slow corner
(flow/scripts/top_tile_align.tcl). The tiles are aimed 12 ps later than the groups, because
detailed routing moves them earlier against the hop registers than the placement estimate. The
top's registers that no clock gate drives (about 170)
get leaves of their own after it: groups of at most 16 within 40 um squares, each with a leaf
buffer beside it, fed from the nearest leaf net of that tree through delay stages that bring the
group within 10 ps of the gated registers' mean arrival at the slow corner. reg_clk is then
delayed at its port to clk's mean arrival.

Resets
------

Both resets are synchronous and active low. rst_n resets the clk domain. It empties the queues and
the result FIFO, drops the reductions in flight without a result, and leaves the AXI4-Lite
registers unchanged. reg_rst_n resets the AXI4-Lite registers and channels alone. CTRL then reads 0,
so the sequencer takes no new command until software sets CTRL.ENABLE again, while the reductions
already accepted complete and return their results. Flag events that arrive while the register
domain is in reset are lost. The core resets the register file and the issue logic with rst_n, so
no beats are owed after it, and resets the AXI4-Lite master with reg_rst_n.

The top registers rst_n beside its pin (r1), passes it through a second register (r2), and sends it
to copies of a third register (r3), one beside each tile and one for each region of the top. Each
clk-domain flip-flop, in the top and in the tiles, takes its synchronous reset from an r3 copy. All
of them are reset at the same edges and leave reset at the same edge, so no partial sum crosses from
a part that is still running into one that has been reset.

The pipeline delays the reset by three edges. To cover that time, the D input of the cmd_ready,
elem_ready and res_valid flip-flops is the AND of the raw rst_n pin, r1, r2, r3 and the next value,
and the same gate acts on the flags that enter the flag-event flip-flops. These outputs are low from
the first edge that samples rst_n low until the pipelined reset has left every flip-flop, and a
result that arrives from that edge on raises no flag event. A result that enters the FIFO at R-1
still delivers its flags, which the flag-event flip-flops hold for two edges. A one-cycle pulse is
covered too. Without this, work that was still in the pipeline could load the result FIFO before r3
reaches it and let an abandoned result out with an old tag. A transfer taken at the first edge
that samples the reset is dropped with the rest of the traffic. cmd_ready and elem_ready rise only
after the reset has left all tiles.

reg_rst_n is registered once beside its pin, and that register resets the register domain. The D
input of each AXI4-Lite ready and valid flip-flop is the AND of the raw reg_rst_n pin, that register
and the next value.

Modes
-----

=====  ========  ==============================  ==========================
Mode   scan_en   Clocks                          Use
=====  ========  ==============================  ==========================
func   0         clk 889 ps, reg_clk 1.778 ns    normal operation
shift  1         both at 10 ns (100 MHz)         scan shift from the tester
=====  ========  ==============================  ==========================

All flip-flops are scan flip-flops. The flow's constraints leave scan_en free, so that hold
repair sees the shift paths through the clock gates. Only the sign-off modes fix scan_en by case
analysis. Each tile has four chains. The top joins the tile chains and its other clk flip-flops
into eight chains on clk (eight tile chains each at 16 lanes) and puts the reg_clk flip-flops into a
ninth chain. Chain k enters the first tile of its row (the north row for chains 0 to 3) at scan_in[k]
on the south edge through a buffer beside the port, passes tile chain k mod 4 of every tile of that
row from west to east, and comes back west through a share of the top's flip-flops along the rows
and a share of the west region to scan_out[k]. Each region along the rows (north strip, middle
channel, south strip) gets chains in proportion to its flip-flops and deals them to those chains in
turn from east to west, so that every share starts beside the row's last tile. A lockup latch
(DLLx1, transparent while clk is low) follows each tile on the chain, where the chain passes from
the tile's clock tree to the next tree, which gives 64 latches at 16 lanes. The latches after a
tile are clocked from that tile's clock net through a buffer of their own, so that they close
before the tile's delayed edge launches its next bit.

Floorplan
---------

The tile is hardened once and placed LANES times by the top. The tile is square at 58% utilization,
measured on the routed tile as the area of its cells and taps over its core (the figure
utilisation_pct of sign-off). Scan, the clock tree, repair and taps add 10 to 25% to the synthesized
area on this kit, so the side is sized from a routed tile. The outline is frozen from the first full
pass, whose routed tile held 2,034.3 um\ :sup:`2` of cells and taps. The side is the whole number of
M6 band periods (1.92 um) whose utilization lies nearest 58% at that area, which is 61.44 um (32
periods, core 59.238 x 59.13 um). One period more or less moves the utilization by about four
points, to 54.7% or 62.2%. flow/floorplan.py holds the frozen area, so a later RTL change keeps the
tile's size, and the project's layout check measures the utilization of every routed tile against
its neighbours one period up and down.

Both rows of tiles stand in R0. Columns are numbered 0 to 7 from the west. Column c holds tile
14-2c in the north row and tile 15-2c in the south row, so each level-1 pair shares a column. Each
north tile hosts the level-1 node of its column, and the south tiles host the rest of the tree:

==========  ===========  ========  ============  ========  ============  ========  ============  ========
Column      0            1         2             3         4             5         6             7
==========  ===========  ========  ============  ========  ============  ========  ============  ========
North tile  14           12        10            8         6             4         2             0
Its node    L1 14-15     L1 12-13  L1 10-11      L1 8-9    L1 6-7        L1 4-5    L1 2-3        L1 0-1
South tile  15           13        11            9         7             5         3             1
Its node    scalar add   L2 12-15  L3 8-15       L4        L2 8-11       L2 4-7    L3 0-7        L2 0-3
==========  ===========  ========  ============  ========  ============  ========  ============  ========

The entries name the level and the lanes that a node sums. No hop spans more than three columns:

==================  ====================  ==============
Node                Operands from         Columns apart
==================  ====================  ==============
L1 (each column)    the same column       0
L2 12-15            columns 0 and 1       1 and 0
L2 8-11             columns 2 and 3       2 and 1
L2 4-7              columns 4 and 5       1 and 0
L2 0-3              columns 6 and 7       1 and 0
L3 8-15             columns 1 and 4       1 and 2
L3 0-7              columns 5 and 7       1 and 1
L4                  columns 2 and 6       1 and 3
Scalar add          column 3 and the      3 and next to it
                    west region
==================  ====================  ==============

A tile's lane_* pins are on its north edge, and its node_* and lane_sum_* pins on its south edge.
The element port registers of each tile stand beside its lane_* pins, in a strip above the north
row for the north tiles and in the middle channel for the south tiles. The middle channel also holds
the level-1 hop registers. A strip below the south row holds the other hop registers and carries the
east-west tree routes. The west region holds the sequencer, the registers, the command queue, the
result FIFO and the result register beside its pins. The top's floorplan script places each spine
register beside the tile pins that it drives. Channels between tiles are straight and at most 10 um
wide.

Two fences keep the sequencer between its pins. The result FIFO, with its output register, is
placed in the south-west corner: from the west edge along the south strip under column 0 to
x = 71.334 um, and up to y = 14.58 um, two rows below column 0's hop registers. It lies between the
res_* pins at the south end of the west edge and tile 15's node_sum pins, from which it is written.
The command queue, the pending entries and the sequencer's control are placed in the west region
above it, up to the lowest AXI pin (y = 96.12 um), beside the cmd_* pins. The AXI registers stay
free above that, beside their pins. Both fences are exclusive, so the hop registers of column 0, the
east-west tree routes' repeaters and the rest of the top's logic stay outside them. A cell joins a
fence by its register's name, or when its outputs reach only that fence's registers and ports
(flow/scripts/top_fence.tcl). The FIFO's corner is sized from the FIFO's synthesized area at 35%
utilization.

The fences are built after global placement. Global placement spreads a region's cells over the
region's bounding box and placed the rest of the top worse with regions present, so the members
are moved into their fences after it, before the scan chains are stitched and the cells legalized
(runs/top-fence-1.rst). Buffers that a later stage inserts in a fence, or between its members,
join it before each legalization.

Elements enter on the north edge. Commands, results, AXI4-Lite, the clocks and the resets are on the
west edge, and scan on the south edge. The frozen die is 561.168 x 153.6 um (86,195 um\ :sup:`2`),
with a core inset of 1.08 um. It holds eight columns of 61.44 um tiles on a pitch of 68.688 um, so
the channels between columns are 7.248 um wide, and the west region of 11.664 um at the west end. The
row pitch is 69.12 um (36 band periods), the middle channel 7.68 um, the north strip 5.76 um and the
south strip 17.28 um. The channel widths come from the tap column, the M5 and M9 straps and the
repeaters that a channel must hold, and the west region from the area of the sequencer, the
registers and the result FIFO at 40% utilization.

On the tile's south edge, bit i of lane_sum, node_a, node_b and node_sum stand side by side, with
the valid and flag pins at the centre of the edge. A level-1 hop register in the middle channel
therefore lies under both its source pin and its tile pin, and no bus runs sideways in the channel.

The tile routes on M1 to M6. The top routes its signals on M1 to M7 and carries power on M7 (one
strap under each M9 strap), M8 and M9.
Over a tile the top can route only on M7, which is vertical, so the east-west top routes run in
the strips or the middle channel. A south tile's lane sum reaches the middle channel on M7 over that
tile. The unit keeps a third of the M6 tracks (64 nm pitch, horizontal) free for the core's
register-file buses, as bands that run unbroken from the west edge to the east edge. The tile leaves
the same bands free inside its outline, and its abstract shows them free. The top blocks them in the
area outside the tiles. The tile row pitch is a multiple of the band period, so that the bands of both rows line
up. The tile's long routes therefore go to M4 and M5.

Detailed routing can move clock arrivals enough to leave a short path a few ps under the hold margin
that global route met, and the slews of the tiles' long outputs are known only once they are
routed. The top's flow therefore ends routing with an ECO stage on the routed database. It extracts
the parasitics and times both corners through the tile's views. It mends setup by swapping cells on
the data path from LVT to SLVT, and in the clock tree only where the clock is the cause (a launch
register clocked late against the tile it drives). It mends hold with buffers at the endpoints where
their setup slack has room, and slew with a buffer on each slow net: at the driver where a tile's
weak output is the cause, halfway to the farthest load where the top's wire is. The new buffers
are placed beside the pins, every other cell held in place, and only the nets that they touch are
routed again (runs/top-eco-2.rst). A hold path from a data input port gets 4 ps more margin than
the others (runs/top-eco-3.rst). The port budgets count from the register nearest the mean clock
arrival. Through the tile's views that mean holds only the top's registers, while in the netlist of
both levels it holds every register of the tiles as well. The ECO therefore places that reference
as the netlist of both levels would (each tile's registers at its clock pin plus the view's mean
register latency), and a setup path from a data input of clk gets the shift to it as more setup
floor, at least 17 ps: in closure-build-1 the reference was 12.6 ps later at SS there, and a path
from res_ready that had +14.0 ps through the views missed flat by 2.5 ps. The ECO also measures each tile pin as
the tile budgets' check does, against the tile's clock midway between early and late, and gives a
pin within 3 ps of its earliest budget a hold buffer: at the pin for an input, at the load that
asks it to hold longest for an output (closure-build-1 missed three such pins by up to 6.8 ps at
SS, where the ECO's own hold slack was met). Where the swaps leave a setup endpoint under its floor,
the ECO tries a larger drive of each data-path cell, which is placed again; and a slew net gets
buffers only where the setup slack through its driver has 150 ps (runs/closure-build-2.rst). A
larger drive is chosen only where its row has room for it within 3 um, and one that the legalizer
still moves further goes back to its own master, place and orientation: in the strip under tile 15,
which has no free site, the legalizer had moved such inverters up to 64 um (runs/closure-build-3.rst).
Before its route, the ECO stage stops if any cell lies off the rows or is flipped against its row,
since the power grid would not reach its supply pins (flow/scripts/top_row_check.tcl).

Power
-----

The tile has M1 rails, M2 followpins, M5 straps and M6 straps outside the reserved bands. Its supply
pins are its M6 straps. The top has M9 pairs over every tile and channel, an M7 strap of 0.544 um
under each M9 strap, and M8 pairs across the die every 23.04 um, joined layer by layer, and drops
vias from its M7 straps onto the tiles' M6 straps and onto the grid of the top's cells. (A stack of
vias straight from M9 to M6 leaves M7 landings wider than the kit's 640 nm.) The 3% static IR-drop limit of the
specification is shared between the levels, because their drops add. The tile may drop 1% and the
top 2%, fed at the supply points that the top's sign-off configuration lists.

Port budgets
------------

A budget is the delay outside the unit, for inputs and outputs alike, counted from the mean arrival
of the clock at the registers. The minimum delay is 0. Each input is driven by BUFx4_ASAP7_75t_L,
and each output drives 5 fF.

==================================  =======  =========  =================================================
Ports                               Clock    Budget     Reason
==================================  =======  =========  =================================================
elem_*                              clk      356 ps     the register file sits alongside
cmd_*                               clk      489 ps     the issue logic is across the core
res_*                               clk      400 ps     the specification's output delay
s_axi_*, irq                        reg_clk  890 ps     the specification's AXI4-Lite delay
rst_n                               clk      445 ps     half a period
reg_rst_n                           reg_clk  890 ps     as the AXI4-Lite ports
scan_en, scan_in, scan_out          both     2 ns       shift mode only
==================================  =======  =========  =================================================

The tile's budgets are derived from the spine register placement. Each is a window, taken from the
mean clock arrival at the tile's registers: an input arrives no later than its latest budget and no
earlier than its earliest, and an output is valid no later than the period less its latest budget
and holds until its earliest budget has passed. The first budgets were 100 ps and 0 ps, a window of
100 ps, where a spine register's clock-to-output at SS against FF, the derate on both clock paths
and the hold uncertainty already take about 120 ps (runs/tile-budgets-1.rst).

======================================================  ==================  ===================  ===============================================
Tile ports                                              Latest              Earliest             Reason
======================================================  ==================  ===================  ===============================================
lane_data, lane_active                                  input, 150 ps       input, -20 ps        an element port register beside the pin
node_valid, node_a, node_b, node_flags                  input, 140 ps       input, -20 ps        a hop register beside the pin; the tile's first
                                                                                                 node stage takes what remains
lane_valid, lane_last                                   input, 500 ps       input, -20 ps        registered once beside the elem_valid pin and
                                                                                                 broadcast to all tiles
rst_n                                                   input, 250 ps       input, -20 ps        a reset copy beside the tile
lane_sum_valid, lane_sum, lane_sum_flags,               output, 450 ps      output, 50 ps        the hop register that takes them can stand
node_sum_valid, node_sum, node_sum_flags                                                         three columns away, clocked with the tile
scan_in, scan_out                                       5.5 ns              0 ps                 shift mode only, through a lockup latch of the
                                                                                                 top that opens at the falling edge
scan_en and the other ports in shift                    2 ns                as in func           shift mode only
======================================================  ==================  ===================  ===============================================

The top's flow times the tiles through views that hold these budgets (flow/budget_tables.py): each
setup, hold and clock-to-output value of the tile's view is replaced by the budget's where that is
stricter, so that the top's repair keeps every tile pin inside its window. The scan pins keep the
tile's own arcs, since their budgets hold in shift. The final report and sign-off time the tiles
through their own views.

Timing view of the tile
-----------------------

The top is timed through the tile's Liberty view, one for each corner, each written in a session
with only that corner's cells loaded (flow/scripts/abstract_timing.tcl). OpenROAD's
write_timing_model gives the starting model, but its arcs are the tile's nominal delays at a clock
and input slew of 0. It leaves out the 5% derates, and the derate on a first-stage path of about
650 ps is about 40 ps, so the top saw setup about 40 ps and hold about 15 ps better than the flat
netlist. The session therefore times the tile again from each port with the flow's derates and no
uncertainty, budget or exception, and flow/liberty_tables.py writes the results into the model:

- setup and hold of each input against clk as tables over the data slew (5 to 200 ps) and the
  clock slew (10 to 180 ps), from the derated paths;
- clk to each output as tables over the clock slew and the load, without derates, since the top
  derates a macro's delay arcs itself. The latest and the earliest path to an output differ by 11
  to 30 ps, because the kit gives its cells smaller pin capacitances for the earliest, and one
  Liberty arc holds one delay. Each output therefore has two arcs, conditioned on clk's level
  after its edge, which the timer both keeps: the later serves setup and the earlier hold;
- an output's capacitance is 0. The model gave it the tile's own wire to the port, which the top's
  timer added to the load that indexes the tables, although the tables already hold that wire;
- an input, clk included, keeps the model's capacitance, the late total of its net, and gets the
  early total beside it as a rise and fall capacitance range. The kit's cells take less for the
  earliest paths (the clk net is 7.32 fF early and 8.58 fF late at SS), so the top's driver of a
  tile pin sees the same total load as in the flat netlist in both analyses.

An output's tables are built with the load lumped at the pin, which is right only where the
output's driver stands at the pin. The tile's flow therefore places every output port buffer beside
its pin after global placement (flow/scripts/port_buffers.tcl), so that the wire from the register
to the buffer lies inside the arc and the buffer drives the pin directly.

Beside each view the session writes the mean clock arrival at the tile's registers from its clock
pin, midway between early and late as the port budgets count it (183.1 ps at SS). The tile
budgets are compared with the routed top from it (checks/tile_budgets.py), and the top's clock
report counts the tiles' registers with it.

The view is held to the flat netlist by checks/view_correlation.py, pin by pin, for each class of
boundary path (checks/README.rst). The constraints count the top's port delays from the register
nearest the mean clock arrival, and in the flat netlist that mean takes in the tiles' registers, so
the run through the views for this comparison moves its port delays to the flat run's reference
register. The lumped wire behind a tile pin is not modelled, which matters where an output's
buffer sits far from its pin (runs/view-correlation-3.rst).

Size and lane count
-------------------

The estimate is about 24,000 cells per tile and 12,000 for the logic of the top, which gives 396,000
cells at 16 lanes. LANES is chosen from the first synthesis. It is the value of 12, 14 or 16 for
which

   N = LANES x N\ :sub:`tile` + N\ :sub:`top`

comes nearest 396,000 placed cells, where N\ :sub:`tile` and N\ :sub:`top` are the placed cell
counts of that first pass. Two equal rows need an even count. The top's lane-dependent part (port
and hop registers) is a few hundred cells per lane, far below the step of 2 x N\ :sub:`tile` between
the candidates.

=====================================  ===========  ===========  ==========  ==========  ==========
Figures                                Tile         Top          16 lanes    14 lanes    12 lanes
=====================================  ===========  ===========  ==========  ==========  ==========
Estimate                               24,000       12,000       396,000     348,000     300,000
Synthesized cells, trial netlist       18,594       10,653       308,157     270,969     233,781
Placed cells, trial netlist            16,481       12,573       276,269     n/a         n/a
=====================================  ===========  ===========  ==========  ==========  ==========

The measured figures and the choice are recorded in the run lanes-1 in runs/. The top's figure
counts its own cells, port buffers included, and the placed tile's excludes taps. Every candidate
falls short of 396,000, because the tile synthesizes to about 18,600 cells rather than 24,000.
Sixteen lanes come nearest, so LANES is 16. The unit is not padded to reach the estimate, and no
function is cut.

The estimate is therefore corrected to the size of the final layout at 16 lanes, as sign-off counts
it. The tile's figures are from signoff-tile-4 and the top's from signoff-top-6 (the figures
placed_cells and logic_cells of their reports, the top's placed figure without its 16 tiles).

=====================================  ===========  ===========  ==========
Corrected estimate                     Tile         Top          16 lanes
=====================================  ===========  ===========  ==========
Estimate of the specification          24,000       12,000       396,000
Synthesized cells                      18,594       10,653       308,157
Placed cells, final layout             17,436       27,019       305,995
Logic cells, final layout              16,302       10,376       271,208
=====================================  ===========  ===========  ==========

The shortfall against the specification's estimate comes from the tile, whose logic is about two
thirds of the estimated 24,000 cells. The top's own logic (10,376 cells) lies near its estimate of
12,000.

Each tile holds one lane adder and one node adder, and the tree plus the scalar add must fit in the
node adders. At 12 and 14 lanes the tree has more node positions than tiles:

======  ========  ========  ========  ========  ======  =========  ==================  ===========
LANES   Level 1   Level 2   Level 3   Level 4   Scalar  Positions  One-sided           Adders used
======  ========  ========  ========  ========  ======  =========  ==================  ===========
16      8         4         2         1         1       16         none                16
14      7         4         2         1         1       15         L2 lanes 12-13      14
12      6         3         2         1         1       13         L3 lanes 8-11       12
======  ========  ========  ========  ========  ======  =========  ==================  ===========

A node with one real operand takes no adder. The spine replaces it with five registers, its hop
register and four stages, so its sum reaches the next level at the same edge as the others. This is
bit-exact because x + (-0.0) = x without a flag for every value that an add can produce, and no tree
operand is a signalling NaN.

At 14 and 12 lanes the column map follows the same rule with 7 or 6 columns. Column c holds tile
LANES-2-2c in the north row and tile LANES-1-2c in the south row, and each north tile hosts the
level-1 node of its column. The south tiles host the scalar add and the nodes of levels 2 to 4 that
have two operands, seven adds in all at 14 lanes and six at 12. The replacement registers of the one-sided
node stand in the south strip. The hosting is chosen so that no hop spans more than three columns,
and the table for the chosen LANES replaces the one above when LANES is fixed.

RTL freeze
----------

The RTL is frozen from the first full pass on, together with the outline above: the tile's side
and the top's die. A later RTL change needs a reason from a report, a review or a failing test, and
its commit names that reason. Line and branch coverage of the RTL runs in every landing from the
freeze on.
