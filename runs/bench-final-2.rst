bench-final-2: the top bench on the final netlists of top-route-3
=================================================================

``make bench-final`` (commit 9d0a904) ran the workload and lengths runs of the top bench on the
final netlists that sign-off wrote for signoff-tile-4 and signoff-top-6, every tile instance bound to
the tile's netlist, from three start states each. All six passed. The compile took 6.7 minutes on
four threads beside the top's sign-off run.

===============================  ========  ===========
Workload figure                  Measured  Limit
===============================  ========  ===========
issue_cycles                     24        24
latency_cycles                   39        40
===============================  ========  ===========

========  =====  ===============  ====================
Length    Beats  Latency alone    Interval, measured
========  =====  ===============  ====================
0         0      40               next first beat 10 edges after the command
1, 15, 16 1      39               9
17        2      39               10
255, 256  16     39               24
511       32     39               not measured (last command)
========  =====  ===============  ====================

The figures equal those of bench-final-1 on the netlists of signoff-top-5. The simulation has no
delays, so it shows function and cycle counts, not timing.
