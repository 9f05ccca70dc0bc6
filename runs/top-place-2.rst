top-place-2: the top on the frozen tile, with the tile chains joined
====================================================================

The top was rebuilt on the frozen tile (61.44 um, tile-route-2) with 4 and then 8 threads. The
plan gives a die of 561.168 x 153.6 um, channels of 7.248 um between columns and a middle channel
of 7.68 um. The runs below decided the scan order, the place of the registers that describe the
next beat, the hold repair limit and the pin plan of the tile.

=====  ===============  ========  =========  ========  ==========  ==================================
Run    Stage            WNS ps    TNS ps     Hold ps   Overflow    Change
=====  ===============  ========  =========  ========  ==========  ==================================
P10    placement        -200.8    -965.8     -         -           chains through the tiles, one path
                                                                   of the top's flip-flops in eighths
P11    placement        -113.9    -302.5     -         -           buffer at both ends of the link
                                                                   to scan_out, next-beat registers
                                                                   beside elem_valid
C11    clock tree       -251.1    -         -125.6    -           (P11) hold repair stopped at
                                                                   4,700 buffers (RSZ-0060)
G11    global route     -         -         -         14,271      (C11 tree without repair), three
                                                                   rounds of rip-up
P12    placement        -35.1     -35.1      -         -           thin shares from east to west,
                                                                   tile pins kept off the M9 column
C12    clock tree       -80.1     -1,371     -11.3     -           hold buffers up to half the
                                                                   instances
G12    global route     -         -         -         5,777       (C12) three rounds of rip-up
G13    global route     -         -         -         0           (C12) the flow's 30 rounds
=====  ===============  ========  =========  ========  ==========  ==================================

P10: each core chain runs through tile chain k mod 4 of the eight tiles of its row, with a DLLx1
lockup latch after every tile (64 latches), and then through one eighth of a single path through
the top's flip-flops. Two faults showed. The buffer at the end of a chain drove the long link to
its port unrepaired (slew 1,393 ps at scan_out[6], -200.8 ps), and the registers of the next beat
(offer_in_range, offer_last) sat halfway between the sequencer and the tiles, so elem_valid missed
by 55.7 ps:

    elem_valid -> u_sequencer.offer_in_range[6]$_DFF_P_/D   -55.7   15/46 endpoints

P11 put a second buffer beside each scan_out port, so that the link is an inner net that repair
buffers, and fixed the next-beat registers beside the elem_valid pin. elem_valid then met with
+57.4 ps. The worst path was now the link from the last lockup latch of a row to the first top
flip-flop of its eighth, up to 500 um away. The latch opens on the falling edge, so the flow's
timing of scan_en as free gives that link half a cycle (-113.9 ps).

C11 and G11 were run on P11 to see the tree and the route. The tree's latency at the top's
registers spread from 554 to 731 ps at SS (mean 594 ps), and hold repair stopped the flow at
4,700 buffers (RSZ-0060), with 3,373 endpoints failing hold. Global routing overflowed by 14,271,
nearly all of it on M7 over the tiles, on the nets that cross a tile: elem_data of the south row,
lane_sum of the south tiles and node_sum of the north tiles. The top's M9 pair over the middle of
each tile drops stacked vias onto the tile's M6 straps, and their landings block M7 in that column.

P12 carries three fixes. Each chain's share of the top's flip-flops is now a thin slice of one
region along the rows (north strip, middle channel or south strip, in proportion to their
flip-flops), ordered from east to west, so it starts beside the row's last latch and ends beside
the west region, where the chain takes a share of the west region's flip-flops. The tile keeps
the middle 5.76 um of its north and south edges free of pins that a top route must reach across
the tile (tile-route-2, run T3). Hold repair may insert buffers up to half the instance count.

C12: setup -80.1 ps at 28 endpoints and hold -11.3 ps after 11,172 hold buffers. The tree spreads
the registers' latency by about 200 ps. The next-beat registers, fixed in the north-west corner,
are clocked about 160 ps after the mean, so the hold check of elem_valid (minimum input delay 0
from the mean arrival) took 14 hold buffers on the path, and the same path now misses setup:

    elem_valid -> u_sequencer.offer_in_range[5]$_DFF_P_/D   -62.6 ps (C12)
    u_sequencer.pending_read_pointer[0]$_SDFF_PN0_/SI          -80.1 ps (C12, a scan link)

G12 and G13: with three rounds of rip-up and reroute the overflow fell to 5,777, again nearly all
on M7 over the tiles. The guides show that the global router takes most crossings through the
channels on M3 and M5, and counts about half of the M7 tracks over a tile as blocked (M7's
resources are 48% of its tracks, M3's and M5's 28%, which the tiles block), though the database
holds only the stacked vias at the middle of the tile there. The flow's own 30 rounds (G13) ended
without overflow:

    M5              775565         68969            8.89%             0 /  0 /  0
    M6              319058         24834            7.78%             0 /  0 /  0
    M7             1005994         10177            1.01%             0 /  0 /  0
    Total          4914347        587358           11.95%             0 /  0 /  0

The placed top (runs/vru_top_placed.png) shows the sequencer's and the result FIFO's cells spilling
out of the 11.664 um west region into the south strip under the first three columns. That is also
why chain 7's share of the south strip starts 480 um from the row's last latch: the southernmost
slice of the strip holds those flip-flops and few others.

Left open: the tree's spread of latency at the top's registers. It costs about 11,000 hold
buffers, puts port registers outside the sign-off window of the mean arrival, and makes the
next-beat registers miss setup. A tree built for the top's register rows, or the next-beat
registers moved back towards the mean of the tree, is the next step.
