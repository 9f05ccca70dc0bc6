signoff-top-1: the top's first sign-off run, unfinished
======================================================

``signoff run signoff/vru_top.toml -j 10`` started on the routed top of top-route-1 (commit e3931e7)
late in the session and was stopped with it, so it has no verdict and no report.json. The checks
that it had finished, from its console:

::

    PASS  lock         2 of 2 items passed, 0 s
    FAIL  antenna      0 of 1 items passed, 17 s       (only the pending row, with nothing under it)
    FAIL  placement    4 of 5 items passed, 49 s       (only the pending row)
    PASS  size         2 of 2 items passed, 55 s
    PASS  design       14 of 14 items passed, 57 s
    FAIL  grid         7 of 8 items passed, 113 s      (only the pending row)
    FAIL  corners      11 of 12 items passed, 123 s    (only the pending row)
    PASS  bench        15 of 15 items passed, 233 s
    FAIL  macros       7 of 8 items passed, 304 s      (only the pending row)
    PASS  coverage     3 of 3 items passed, 345 s
    FAIL  exceptions   3 of 4 items passed, 741 s      (only the pending row)
    FAIL  constrained  19 of 20 items passed, 743 s    (only the pending row)
    FAIL  sdc          21 of 22 items passed, 750 s    (only the pending row)
    FAIL  lvs          7 of 8 items passed, 806 s      (only the pending row)

antenna, placement, grid, corners, macros, exceptions, constrained, sdc and lvs therefore pass on
the routed top, and their rows are gone from signoff/pending. The top's LVS is clean. Items of checks that were still running had already failed:

::

    fail SS: 64 of 28729 loaded nets have no or partial parasitics (unrouted or open?): scan_lockup_7_7, ...
    fail slew/func/SS: 4 pins over; worst _10872_/A1 0.3224 ns (at most 0.32)
    fail slew/func/FF: 25 pins over; worst _10872_/A1 0.329 ns (at most 0.32)
    fail port_buffers: 5 ports meet logic with no buffer or pad between: scan_in[0], scan_in[1], scan_in[2], scan_in[3], scan_in[7]
    fail setup/func/SS: -0.14256 ns (at least 0), scan_lockup_7_7/Q to u_sequencer.pending_read_pointer[0]$_SDFF_PN0_/SI; 19 of 12368 endpoints miss
    fail setup/func/TT: -0.043798 ns (at least 0), scan_lockup_7_7/Q to u_sequencer.pending_read_pointer[0]$_SDFF_PN0_/SI; 1 of 12368 endpoints miss
    fail hold/func/SS: -0.010506 ns (at least 0), u_sequencer.flag_event[2]$_DFF_P_/QN to u_regs.flags[2]$_SDFF_PN0_/D; 3 of 12368 endpoints miss
    fail hold/func/TT: -0.004771 ns (at least 0), elem_valid to u_sequencer.elem_ready$_DFF_P_/D; 2 of 12368 endpoints miss
    fail hold/func/FF: -0.007876 ns (at least 0), elem_valid to u_sequencer.elem_ready$_DFF_P_/D; 9 of 12368 endpoints miss
    fail rules/Metal_Spacing/M4: 1 in .../routing/violations.txt: _04650_ and inst:u_tile_15 at 11.633 32.076 um
    fail port_skew/func/SS/clk: 0.12208 ns (at most 0.04445), u_sequencer.offer_in_range[5]$_DFF_P_/CLK at 0.697, mean 0.5749; 20 of 1508 port registers over
    fail slew/func/TT: 313.28 ps (at most 60), u_sequencer.offer_in_range[5]$_DFF_P_/CLK; 112 of 4560 pins over

The hold items of mode shift equal those of func. The next-beat registers, fixed in the die's
north-west corner, are the worst on both port skew and clock-pin slew: the tree reaches that corner
late and slowly, which also explains their setup and hold misses on elem_valid. The 64 nets without parasitics are the outputs of
the lockup latches, which carry the latch's own name; the same name stops the Verilator model of
the scan shift check. flow/scripts/top_scan_stitch.tcl now names those nets apart, for the next
build.

Not reached when the session ended: power, ir, drc, and routing, parasitics, slack, clocks and
electrical as wholes, equiv, rtl, structure, crossings, gatesim, mutants, levels and record. The
top's DRC and IR figures therefore do not exist yet.
