bench-final-1: the top bench on the final netlists of both levels
==================================================================

Sign-off's gatesim runs the top testbench on the top's final netlist with the tiles as RTL. This
run takes the tiles from their final netlist as well. ``make bench-final`` (checks/bench_final/run.py,
commit (commit)) read the final netlists that sign-off wrote for the top of signoff-top-5
(build/signoff/vru_top/layout/final.v) and for the tile of signoff-tile-3
(build/signoff/vru_tile/layout/final.v), with the vectors of tests/cases. Each of the sixteen
vru_tile instances is bound to the tile netlist, and the kit's 606 cells are modelled from the TT
Liberty files of the installed ASAP7 platform:

::

    vru_top: 25969 cells and 16 instances of vru_tile, each bound to the tile netlist's 17436 cells (304945 cells in all)
    wrote models of 606 cells from the Liberty files under /opt/orfs/flow/platforms/asap7/lib/NLDM
    compile with Verilator 5.046 2026-02-28 on 4 threads
    [  330.0 s] compiled

Verilator compiled the model in 321 s on four threads, with the machine shared by other runs
(load about 14 on 15 cores). Each run then took 0.1 to 0.2 s, so the whole target took 5.5
minutes, and 11 s when the compiled model is reused. Icarus Verilog was not used, because it
cannot compile the bench (``sorry: Unpacked structs not supported``).

The workload and lengths runs ran from three start states each, random flip-flops with seeds 1
and 2 and all ones, at the 0.889 ns clock. All six passed, and every start gave the same figures.

===============================  ========  ===========
Workload figure                  Measured  Limit
===============================  ========  ===========
issue_cycles                     24        24
latency_cycles                   39        40
cycles                           374       -
===============================  ========  ===========

The bench prints the latency of each length alone but no interval between reductions of other
lengths. A probe bound into vru_top (checks/bench_final/probe.sv) logs the command, first beat,
last beat and result edges of each reduction at the ports, and the script takes the intervals of
the back-to-back pass from it. The probe's workload figures and its latencies alone must equal
the lines that the bench prints, and did.

========  =====  ===============  ====================  =====
Length    Beats  Latency alone    Interval, measured    B+8
========  =====  ===============  ====================  =====
0         0      40               see below             8
1         1      39               9                     9
15        1      39               9                     9
16        1      39               9                     9
17        2      39               10                    10
255       16     39               24                    24
256       16     39               24                    24
511       32     39               not measured          40
========  =====  ===============  ====================  =====

The latency of length 0 counts from the command handshake and meets the limit of 40 exactly. Its
reduction has no beat, so its start cannot be seen at the ports. The next first beat came 10
edges after its command handshake. That is the next first beat at T+9 with C+1 in place of T,
as the Erfurt-VRU plan derives under Pipeline and latency. The 511-element command is the last of the set, so no interval follows it.
Every figure equals that of sign-off's gatesim with the tiles as RTL.

``make bench-final-fault`` showed the check failing on three bad inputs made in
build/bench_final/fault, in 6 minutes (one compile of the damaged netlist):

::

    ERROR [workload, edge 132] result 2 (tag 9a length 256): value c098b964272f9080 tag 9a flags -- -- NX, expected value c098b964272f9081 tag 9a flags -- -- NX
    FAIL  test=workload start 1: BENCH FAIL (2 errors)
    FAIL  missing input: /var/cache/erfurt-vru/build/bench_final/fault/missing/cases/lengths_exp.hex
    ERROR [workload, edge 84] result 0 (tag c9 length 256): value c0b7ab43372ff6d7 tag c9 flags -- -- NX, expected value c0b5cff29c899d5d tag c9 flags -- -- NX
    FAIL  test=workload start 1: BENCH FAIL (14 errors)

The first is a workload expected-result file with the last digit of one value changed, the
second a lengths set without its expected results, and the third a copy of the top netlist with
an inverter between u_tile_5's lane_sum[63] and the spine.

All eleven runs of the bench (the plusargs of designs/vru_top.json) also passed on the same model
from the three start states, 33 runs in 48 s, stress being the longest at 26,052 cycles.

The simulation is zero-delay and two-state, so it shows the function of the netlists and the
cycle counts, not their timing, which sign-off and the flat timing check cover. Unknown values
are not propagated. Every run held scan_en at 0.
