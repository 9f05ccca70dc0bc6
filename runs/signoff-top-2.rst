signoff-top-2: the top's first complete sign-off run
====================================================

``signoff run signoff/vru_top.toml -j 10 --out build/signoff/top-full-1 --record`` on the routed top
of top-route-1 (the database built from commit e3931e7; commits up to 5f37d33 changed no file that
this database was built from), 38 minutes. Verdict: SIGNOFF FAIL, 15 checks passed, levels and
record failed only because their pending rows had nothing under them (the rows are gone), and 13
checks open. It wrote the top's figures to runs/signoff.csv.

::

    PASS  lock, placement, size, design, corners, grid, bench, macros, coverage, exceptions,
          constrained, sdc, lvs, mutants, goals
    N/A   frozen, rebuilt, antenna (the kit has no antenna rules), faults
    OPEN  rtl, structure, crossings, equiv, power, ir, gatesim
          error run: yosys exited with 1: layout/final.v:96104: ERROR: Failed to detect width
          for identifier \scan_lockup_0_6!
    OPEN  parasitics   64 of 28729 loaded nets have no or partial parasitics: scan_lockup_7_7, ...
    OPEN  electrical   slew/func/SS 4 pins over, worst _10872_/A1 0.3224 ns (at most 0.32);
                       slew/func/FF 25 pins over, worst 0.329 ns; port_buffers: scan_in[0] to [3], [7]
    OPEN  slack        setup/func/SS -0.14256 ns, scan_lockup_7_7/Q to
                       u_sequencer.pending_read_pointer[0]/SI, 19 of 12368 endpoints;
                       setup/func/TT -0.043798 ns; hold/func/SS -0.010506 ns, flag_event[2] to
                       u_regs.flags[2]/D; hold/func/TT -0.004771 and FF -0.007876 ns, elem_valid to
                       u_sequencer.elem_ready/D (shift: the same hold items)
    OPEN  routing      rules/Metal_Spacing/M4: _04650_ and inst:u_tile_15 at 11.633 32.076 um
    OPEN  clocks       port_skew/func/SS/clk 0.12208 ns (at most 0.04445),
                       u_sequencer.offer_in_range[5] at 0.697, mean 0.5749, 20 of 1508 over
                       (TT 0.11916, FF 0.12016); slew/func/TT 313.28 ps (at most 60), 112 of 4560 pins
    OPEN  drc          rule/M7.W.2: 225 of 'Max. horizontal width of M7 : 640nm' at (6.04, 13.73) ...
                       rule/M7.W.5: 450 of 'Min. vertical width of M7 : 44nm' at (6.04, 13.74) ...
                       rule/V7.M7.EN.1: 29 of 'Min. enclosure of V7 by M7 ...' at (314.46, 82.85) ...

Figures (report.json): setup slack func SS -142.6, TT -43.8, FF +5.2 ps; hold func and shift SS
-10.5, TT -4.8, FF -7.9 ps; shift setup SS +4,412.9 ps; clock latency 604.8 ps, skew 190.3 ps,
port skew 122.1 ps, clock-pin slew 313.3 ps; 704 DRC markers beyond 47,293 stock markers; 1 router
marker; die 561.168 x 153.6 um (86,195.4 um2), core 559.008 x 151.2 um (84,522.0 um2), cell area
3,505.2 um2 outside the tiles, 25,721 placed cells, 271,208 cells over both levels.

What the run showed, and what changed for the next build:

- The lockup latches' output nets carry the latch's name. Yosys then stops on the netlist, which
  leaves seven checks unjudged, and the SPEF reader drops those 64 nets. flow/scripts/
  top_scan_stitch.tcl names them ``<latch>_q``.
- The DRC markers all sit on the power grid's via stacks from the M9 straps down to the M6 straps:
  the stacks leave M7 landings 1.3 um wide (M7 may be at most 640 nm wide) and 32 nm tall, and V7
  without enough M7 around it. flow/scripts/top_pdn.tcl now builds M7 straps of 0.544 um under the
  M9 straps and M8 pairs across the die, with vias layer by layer.
- Port skew, clock-pin slew and the elem_valid hold misses come from the register tree's leaves:
  its buffers stand in the channels, far from the free-running registers, and one leaf in the middle
  channel at x = 200 um drove the next-beat registers in the north-west corner through a wire
  buffer. flow/scripts/top_register_taps.tcl gives those registers leaves of their own (see
  top-route-2).
- The setup miss is a scan link 480 um long from the last lockup latch of chain 7 to the west region,
  and the slew misses are on one placement buffer's net; the scan stitch now deals each region's
  flip-flops to its chains from east to west, and the flow holds slew to 290 ps.
