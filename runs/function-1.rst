function-1: bench and mutants on the RTL
========================================

``signoff run signoff/vru_top.toml --only lock,design,bench`` on commit 4cad6df passed: lock 2 of
2, design 14 of 14, bench 13 of 13. The nine runs took 1.7 s together.

=========================  ======
Figure                     Value
=========================  ======
bench_issue_cycles         24
bench_latency_cycles       39
bench_cycles (workload)    374
rtl_simulation_s           1.705
=========================  ======

The bench's own log gives a length-0 latency of 40 edges from the command handshake (run lengths),
a full result FIFO of eight under back-pressure (run random), and no result after a one-cycle rst_n
pulse at any of the phases of an in-flight reduction (run reset_pulse).

``signoff run signoff/vru_top.toml --only mutants -j 4`` (13 minutes) failed its first bar:

==================  ========  =====
Draw                Caught    Bar
==================  ========  =====
all modules         23 of 30  26
control logic       passed    14 of 20
==================  ========  =====

Five of the seven survivors over all modules sit deep in one instance's adder datapath: a bit of
the leading-zero anticipator, of the rounding incrementer's carry chain, of the trailing-zero count
beside the alignment shifter, and of the prefix adder's propagate tree. The vectors reach each lane
adder and node adder with a few hundred operand pairs only, few of which cancel deeply or carry far.
The others are a constant bit of the tail in-range compare in the sequencer, the write-data ready
while a write response is pending, and a stage-1 valid bit stuck at 1 in one lane adder, whose
only effect is extra clocking of registers that the lane does not read at those times.

The answer is a stress vector set that steers chosen operand pairs into every lane and node adder,
and directed AXI and tail-mask cases; until it passes, the miss stands in signoff/pending.
