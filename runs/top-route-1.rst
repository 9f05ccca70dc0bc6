top-route-1: the top's first detailed route
===========================================

The top of top-place-2 (run P12, its tree C12 and global route G13) went to detailed routing with 8
threads on M2 to M7, so that every class of violation of the first full pass would be known, though
setup was not met: -250.1 ps and a TNS of -1,644.8 ps at global route, with hold at +5.9 ps.

Global route, after the flow released the firm spine registers to the legalizer (the first attempt
stopped on DPL-0033, where repair had sized hop[1].b[56] to SDFHx4 over its neighbour), ended
without overflow on 34,615 instances:

    M5              775565         68969            8.89%             0 /  0 /  0
    M6              319058         24834            7.78%             0 /  0 /  0
    M7             1005994         10177            1.01%             0 /  0 /  0
    Total          4914347        587358           11.95%             0 /  0 /  0

Detailed routing took 99 minutes and 64 iterations, 20 minutes for the first alone:

    [INFO DRT-0199]   Number of violations = 6908.
    [INFO DRT-0199]   Number of violations = 1081.
    [INFO DRT-0199]   Number of violations = 686.
    [INFO DRT-0199]   Number of violations = 72.
    [INFO DRT-0199]   Number of violations = 15.
    [INFO DRT-0199]   Number of violations = 15.

    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 1.

The last violation stayed from the 16th iteration to the 64th. It is an M4 spacing marker between
the wire of net _04650_ and the obstruction of u_tile_15 at the tile's west edge:

    violation type: Metal Spacing
            srcs: net:_04650_ inst:u_tile_15
            bbox = (11.6030, 32.0640) - (11.6640, 32.0880) on Layer M4

It needs an ECO on the routed database: the net's wires destroyed and the net routed again.

The final stage (fill, extraction with the flow's rules, report) and the GDS then ran. The flow's
final report gives setup -142.6 ps (TNS -1,234 ps) and hold -10.5 ps, on 34,615 instances with
11,172 hold buffers among them.

The project's checks on the routed top:

    PASS  slvt_share: 222 of 25721 cells are SLVT, 0.86% (at most 25%)
    PASS  channel_widths: column channels 7.25 um (all seven), middle 7.68 um, at most 10 um
    PASS  m6_bands: 80 bands of 0.64 um every 1.92 um across 153.60 um; 7173 top M6 shapes, 0 in a band
    PASS  pin_sides: 1324 signal ports (1042 north, 263 west, 19 south), 0 misplaced
    FAIL  ir_split: could not run (no sign-off report of the top)

The scan shift check traced all nine chains of the final netlists: chains 0 to 7 hold 3,039 to
3,156 flip-flops and 8 lockup latches each, chain 8 holds the 38 reg_clk flip-flops, and all 24,896
storage cells of the top and its tiles lie on a chain, with every clock gate's test enable on
scan_en. Its Verilator model did not compile, because each lockup latch drives a net of its own
name, which Verilator refuses:

    %Error: .../6_final.v:72863:20: Unsupported in C: Instance has the same name as variable: 'scan_lockup_0_0'

flow/scripts/top_scan_stitch.tcl names that net after the latch; a distinct net name is the fix for
the next build.

Not run: the top's sign-off, and with it the flat timing of both levels and the IR split. They stand
in signoff/pending.
