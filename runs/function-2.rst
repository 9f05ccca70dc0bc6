function-2: stress and tail vectors against the surviving mutants
=================================================================

function-1 left seven of thirty mutants alive over all modules. Most sat in one adder instance, and
the vectors gave each adder only a few hundred operand pairs, few of which cancel deeply or carry
far. Two vector sets were added, with a bench run each:

- stress (2,429 commands): every lane adder gets about 800 chosen pairs through its accumulators,
  and every node adder about 250 through single-beat commands whose lane sums are the chosen
  operands. Each pair is followed by its exact negation, so every result is checked exactly.
  The classes cover near-path cancellation at every depth, every alignment shift, ties decided by
  the sticky bit, rounding carries of every length, subnormals and overflow.
- tails (48 commands): every tail length from 1 to 16 after 0, 1 and 2 full beats, with garbage
  beyond the length.

The axi run also offers AW and W while a write response is held, and a rule checked at every
reg_clk edge holds each ready low while its channel owes a response.

=============================  ================  ================  ================
Draw (default seed)            function-1        function-2 top    function-2 tile
=============================  ================  ================  ================
All modules (bar 26 of 30)     23                30                30
Control logic (bar 14 of 20)   passed            19                16
=============================  ================  ================  ================

The eleven runs take 3.8 s of RTL simulation together; stress is the longest at 26,052 cycles.
Coverage of the RTL by all runs: 98.1% of lines (308 of 314) and 90.7% of branches (127 of 140).
The uncovered points are all in the hosting-table function of the spine, which runs only at
elaboration.

Survivors, each with the reason why the bench cannot see it:

- A stage-1 valid bit stuck at 1 in a lane adder, a fold issue stuck at 1 and a stage-3 load
  stuck at 1. The adder's registers then load at extra cycles, and only after a reset that drops an
  add in flight can out_sum differ. The lane reads out_sum only in the cycles that its tags and
  fold phases name, and the spine samples lane_sum only with lane_sum_valid, so no output of the
  top changes. At the tile level lane_sum is a port and differs in cycles without
  lane_sum_valid, which only a bench on the tile's ports would see.
- A lost reset of accumulate_tag[1] in the lane. The spine holds lane_valid low from the same
  pipelined reset edge, so the tag is 0 anyway at the top; at the tile level lane_valid is a free
  input and the tool cannot prove it.

The node adders remain the weaker spot for other draws, with about a third of the lane adders'
pairs.
