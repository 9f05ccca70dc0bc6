signoff-top-3: the rebuilt top before the ECO
==============================================

``signoff run signoff/vru_top.toml -j 12 --record`` on the routed top of top-route-2 (built from
commit 7512ea2), 40 minutes, 37 of them in the DRC deck. Verdict: SIGNOFF FAIL, 16 checks passed.
Nine checks failed only because their pending rows, written for signoff-top-2, had nothing left
under them: gatesim, crossings, routing, power, ir, drc, parasitics, clocks and electrical. Four
were open:

::

    PASS  lock, placement, size, design, corners, grid, macros, bench, coverage, exceptions,
          constrained, sdc, lvs, mutants, levels, goals
    N/A   frozen, rebuilt, antenna (the kit has no antenna rules), faults, record
    OPEN  structure  fail constant_output: 27 constant outputs not listed under [[allow]]
                     what = "constant_output": s_axi_bresp[0], s_axi_rdata[10], ...
                     fail unread_input: 33 unread inputs not listed under [[allow]]
                     what = "unread_input": s_axi_araddr[0], s_axi_araddr[1], ...
    OPEN  slack      hold/func/SS: -0.01615 ns, u_sequencer.flag_event[0]$_DFF_P_/QN to
                     u_regs.flags[0]$_SDFF_PN0_/D; 2 of 12368 endpoints miss
                     hold/func/TT: -0.006909 ns, the same path; 1 of 12368 endpoints miss
                     hold/func/FF: -0.003081 ns, u_tile_8/lane_sum[47] to
                     u_spine.hop[8].a[47]$_DFF_P_/D; 6 of 12368 endpoints miss
                     (shift: the same hold items)
    OPEN  equiv      fail macros: 64 of 3328 macro inputs differ from the synthesised netlist:
                     u_tile_15/scan_in[0], u_tile_15/scan_in[1], ...
    OPEN  rtl        fail macros: 64 of 3328 macro inputs differ from the RTL: the same pins

Figures (report.json): setup slack func SS +7.1, TT +115.8, FF +162.8 ps; hold func and shift
SS -16.2, TT -6.9, FF -3.1 ps; shift setup SS +4,725.2 ps; clock latency 581.0 ps, skew 190.8 ps,
port skew 42.5 ps (within 44.45), clock-pin slew 44.8 ps; 0 DRC markers beyond 58,723 stock
markers (183 of 912 windows); 0 router markers; IR drop 1.55% (10.8 mV); power 75.4 mW, 65.0 mW
of it in the tiles; die 561.168 x 153.6 um (86,195.4 um2), core 559.008 x 151.2 um (84,522.0
um2), cell area 3,508.7 um2 outside the tiles, 25,969 placed cells, 271,208 cells over both
levels, 339,720 um of wire.

Against signoff-top-2, the register taps, the grid's new via stacks and the new scan stitch
cleared the setup miss (-142.6 to +7.1 ps), port skew (122.1 to 42.5 ps), clock-pin slew (313.3
to 44.8 ps), the 704 grid markers, the router marker, the slew and port-buffer misses and, with
the latch nets named apart, the parasitics and every check that read the netlist with Yosys.

What the open checks showed, and what changed:

- structure: with the netlist readable, the check now sees the register bits that the register
  map fixes: bit 0 of both responses, the read data bits that read as 0 in every register at 16
  lanes, and the address, data and strobe bits that no register reads. signoff/vru_top.toml lists
  them under [[allow]], bit by bit, with the register map as the reason.
- equiv and rtl: the RTL ties each tile's scan_in to 0, and the chains drive it. The tile's own
  equivalence proves, with scan_in free and scan_en at 0, that the tile reads no scan_in, so the
  top's [[inserted]] entry now holds u_tile_*/scan_in at 0 as it holds scan_en. ``signoff run
  --only equiv`` on this build then passed every item (build/signoff/try-equiv; it failed only on
  the stale pending row).
- slack: hold misses of 3 to 16 ps that detailed routing left on paths that global route had
  met. The ECO stage of top-eco-1 mends them on the routed database.
