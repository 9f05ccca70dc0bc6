function-3: a bench at the tile's ports, and proofs for the two survivors left
==============================================================================

function-2 left four control mutants alive in the tile draw and one in the top draw. Three of the
tile's change lane_sum only in cycles without lane_sum_valid, which the top bench cannot see,
because the tile is tested where it stands and its ports are internal nets of vru_top. A checker of
the tile's port rules, bound into vru_tile from the top bench, caught those three once the run
reset_edge was added to the tile's runs, but the design check refuses it::

    FAIL  design       13 of 14 items passed, 36 s
            fail bench/inside: 1 places where the bench reaches inside the design: tb/vru_tile_checks.sv:83 bind vru_tile

An assertion on the adder's own registers cannot be written either, because the mutant runs
simulate a flattened netlist of the mutated level, in which registers such as stage1_valid keep no
name.

The tile therefore has a bench of its own, tb/vru_tile_tb.sv, with vru_tile as dut. It is listed
in signoff/vru_tile.toml as an extra bench with two runs (seeds 1 and 2), so it counts for
coverage and mutants. Each run drives 300 reductions of 0 to 20 beats with the plan's issue
spacing (no beat and no lane_last at the 8 edges after lane_last), bubbles in one reduction in
three, node adds at random, and a reset of 1 to 4 edges at a random point of one reduction in
eight, with garbage on every input during the reset and a beat in the first cycle after it. It
checks:

- lane_sum and lane_sum_flags against a reference add (binary64 with round to nearest even, and
  an exact two-sum for NX) in the plan's association order, and node_sum and node_sum_flags
  likewise.
- lane_sum_valid 12 edges after lane_last, and node_sum_valid 4 edges after node_valid.
- lane_sum, lane_sum_flags, node_sum and node_sum_flags hold at every edge at which no add
  completes (the plan, section The adder). An add completes 4 edges after it issues, for a beat,
  for the fold's adds 3, 4 and 8 edges after lane_last and for a node add, unless an edge between
  samples rst_n low.

A run takes 6,594 (seed 1) or 6,408 (seed 2) cycles and less than 0.1 s. The top bench and its
FIGURE lines are unchanged.

Results
-------

``signoff run signoff/vru_tile.toml --only lock,design,bench,coverage,mutants --out
build/signoff/mutants-tile -j 4`` (4.6 minutes)::

    PASS  mutants      2 of 2 items passed, 272 s
            note: control: 80.0% by the design's own bench alone, which is what binds at a release
            note: survivor 96 (control): rtl/vru_lane.sv:116: lane.adder.rst_n stuck at 1 in 'accumulate_tag[1] <= 4'b0000', in the logic of lane.accumulate_tag

``signoff run signoff/vru_top.toml --only lock,design,bench,coverage,mutants --out
build/signoff/mutants-top -j 4`` (12.6 minutes)::

    PASS  mutants      2 of 2 items passed, 617 s
            note: survivor 97 (control): rtl/vru_fp_add.sv:112: u_tile_1.lane.adder.stage1_valid stuck at 1

=============================  ===============  ===============  ===============  ===============
Draw (default seed)            function-2 tile  function-3 tile  function-2 top   function-3 top
=============================  ===============  ===============  ===============  ===============
All modules (bar 85%)          30 of 30         30 of 30         30 of 30         30 of 30
Control logic (bar 70%)        16 of 20         19 of 20         19 of 20         19 of 20
Survivors                      90, 96, 105,     96               97               97
                               109
=============================  ===============  ===============  ===============  ===============

Both remaining survivors are proved equivalent below, in the environment that vru_top gives the
tile. Coverage of the tile stays at 100% of lines (140) and branches (59). At a release the extra
bench does not count, and the tile's control figure is then 80%, from the top bench alone.

Survivors
---------

Tile 90, fold_issue stuck at 1 in the adder's in_valid. The lane adder adds in every cycle, and
lane_sum changes in cycles in which no add completes. Caught by the hold rule (run seed=2).

Tile 105, stage3_load stuck at 1, and tile 109, stage1_valid stuck at 1. After a reset that drops
an add in stage 1 or 2, the adder still moves it into the output register, and lane_sum changes
after the reset without an add. Caught by the hold rule (run seed=2).

Tile 96, the reset of accumulate_tag[1] lost. The tag then takes lane_valid at the last edge of a
reset, and the extra bit passes through accumulate_tag[2] to [4] beside the real ones. It can turn
one planned accumulator read into a bypass read of the output register, and it loads one
accumulator at an extra edge. tests/formal/lane_tags.sby models both effects beside the RTL lane
and proves that no add that issues reads either of them, so the adder's inputs, and with them all
tile outputs, are those of the RTL. The proof has one assumption, the sequencer's issue spacing
(the plan, section Issue interval). All other inputs are free, including lane_valid at every reset
edge and a beat in the first cycle after a reset. Without the assumption (task fault) it finds a
beat inside the fold that reads accumulator 0 through the bypass. The extra bench keeps that
spacing, as vru_top does, so no bench can catch this mutant, and sign-off's own proof, which leaves
the tile's inputs free, cannot settle it.

Top 97, stage1_valid stuck at 1 in the lane adder of u_tile_1. Stages 2 to 4 then load at every
edge at which they load in the RTL, and at some more. Stage 1 is unchanged, and by induction over
the stages a stage that the RTL loads gets the same value in both. Hence out_sum and out_flags
agree in every cycle in which stage4_valid is 1. tests/formal/lane_reads.sby proves, with free
inputs, that the lane reads out_sum only in such cycles, through the accumulators
(accumulate_tag[4]), the hold register (fold_phase[7]), the bypass selects and lane_sum_valid. The
adder's inputs therefore agree at every add, and so do lane_sum_valid and lane_sum whenever
lane_sum_valid is high. In vru_top,
lane_sum and lane_sum_flags of tile 1 go only to the level-1 hop register of tile 0, whose clock
gate opens on lane_sum_valid of tile 0. That equals lane_sum_valid of tile 1, because both tiles
see the same lane_valid and lane_last and reset copies loaded from the same stage. No output of
vru_top changes while scan_en is 0. Without its fold issue (task fault) the lane reads the hold
register with no add completed, and the proof fails.

Each proof runs with ``sby -f --prefix build/formal/NAME tests/formal/NAME.sby`` from the
project's root, and the proof task passes in 6 s (lane_reads) and 5 s (lane_tags), while the
fault task fails as expected.

Each check fails once
---------------------

Each check of the new bench failed on a copy of rtl/ with one change, made under
build/mutants-work, and passes on the unchanged RTL in 30 runs (seeds 1 to 10, each from zeros,
ones and random values):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change in the copy
     - First error (run seed=1)
   * - Mutant 90, fold_issue stuck at 1
     - ``lane_sum changed to 8000000000000000 (flags 000) although no lane add completed`` (edge 27)
   * - Mutant 105, stage3_load of the lane adder stuck at 1
     - ``lane_sum changed to 40cf6496e300d494 (flags 001) although no lane add completed`` (edge
       179, after a reset; an earlier error at edge 3 comes from the power-up contents)
   * - Mutant 109, stage1_valid of the lane adder stuck at 1
     - ``lane_sum changed to 40cf6496e300d494 (flags 001) although no lane add completed`` (edge
       181, likewise)
   * - lane_sum_valid from fold_phase[11]
     - ``lane_sum_valid is 1, expected 0`` (edge 29)
   * - Node adder output taken before its register
     - ``node_sum changed to 41c96c349f06e8ce (flags 111) although no node add completed`` (edge 10)
   * - Node adder out_valid from stage3_valid
     - ``node_sum_valid is 1, expected 0`` (edge 10)
   * - lane_active ignored
     - ``reduction 5: lane_sum c16efcf64f85584d flags 001, expected c16efd3b0f85584d flags 001``
       (edge 114)
   * - Node operand flags tied to 0
     - ``node add 0: node_sum 41c96c349f06e8ce flags 001, expected 41c96c349f06e8ce flags 111``
       (edge 11)
   * - Mutant 96
     - none, as proved above

Not run
-------

Sign-off's gatesim did not run, so the extra bench has not been run on the tile's netlists. The
two proofs have no make target and do not run in CI. The top bench gained no test, since its only
survivor is equivalent at the top's ports.
