Erfurt-VRU design review
========================

The plan in doc/plan.rst was reviewed before any design work, against the specification and the plan
alone. Concrete cases were worked through it step by step, its budgets were recomputed, and only
faults that could be shown with a failing case were kept. Findings R1 to R7 come from that review,
and the plan was fixed as their rows say. A second reading of the plan gave S1 to S3.

.. list-table::
   :header-rows: 1
   :widths: 5 30 12 28 18 7

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - With each element registered both in the top and in the tile, the result handshake comes 40
       edges after the last element handshake, and a command of length 0 takes 41 edges from its
       command handshake.
     - breaks the latency limit
     - The tile registers no adder input. Port registers beside each tile feed the lane adder, and
       elem_valid is registered at its pin. The latency is 39 edges, and 40 at most for length 0.
     - bench runs workload (FIGURE latency_cycles) and lengths (length 0), on the RTL and on the
       final netlists
     - passed on the RTL (runs function-1, function-2) and, for the tile, on its synthesized
       and final netlists (gatesim of signoff-tile-3); the top's netlists not yet run
   * - R2
     - rst_n drops a command after 6 of its 16 beats. The register file still sends the other 10,
       and they are summed into the next commands.
     - breaks function
     - rst_n resets the whole core clock domain, so the register file and the issue logic abandon
       their streams. doc/interface.rst states it.
     - bench run reset_mid
     - passed on the RTL (run function-1); netlists not yet run
   * - R3
     - A one-cycle rst_n pulse reaches the top two cycles before the tiles. Live hop registers take
       stale level-1 sums, a dropped reduction returns a result, and the credit count goes below 0.
     - breaks function
     - One reset pipeline of equal depth reaches all clk-domain flip-flops in the top and the
       tiles.
     - bench run reset_pulse
     - passed on the RTL (run function-1); netlists not yet run
   * - R4
     - The ready outputs clear one edge after the reset is sampled, so a command, a beat or an
       AXI4-Lite write is taken at the edge that clears the queues, and the write response never
       comes.
     - breaks function
     - The raw reset pins feed the D input of the ready and valid flip-flops. A transfer at the
       first reset edge is dropped, and the AXI4-Lite master is reset with reg_rst_n.
     - bench run reset_edge, with an access in the first cycle after each reset
     - passed on the RTL (run function-1); netlists not yet run
   * - R5
     - At 14 lanes the tree needs 7 + 4 + 2 + 1 node adds and the scalar add, 15 adds for 14 tiles
       (13 for 12 at 12 lanes).
     - breaks function at an accepted size
     - A node with one real operand takes no adder. The spine replaces it with five registers,
       bit-exact because x + (-0.0) = x without a flag for every value an add can produce.
     - the reference model's check, at 12, 14 and 16 lanes, that a replaced node gives the same
       result and flags as an add of -0.0, and bench run random at the chosen LANES
     - open: the model check passes, but the RTL elaborates at 16 lanes only
   * - R6
     - In func, scan_en at 0 hides the scan-input hold checks. In shift, scan_en at 1 holds all
       clock gates open, the timer propagates no clock through them, and the gated registers get
       no hold repair.
     - blocks sign-off
     - The flow's constraints leave scan_en free, so hold repair sees the shift paths. Only the
       sign-off modes fix it by case analysis.
     - sign-off timing in mode shift at the FF corner, the scan shift simulation through all
       chains
     - closed: the tile's shift mode meets hold at FF by 9.0 ps (signoff-tile-3) and its four
       chains shift clean (make scan-shift-tile); the top's shift mode meets hold at every corner
       (signoff-top-5) and its nine chains shift clean on its final netlist (make
       scan-shift-top, top-eco-1)
   * - R7
     - A 75 um tile holds 3,262 um\ :sup:`2` at 58%. Scan and the growth to the routed tile give
       3,633 to 4,171 um\ :sup:`2`, which is 65 to 74%.
     - blocks the utilization target
     - Utilization is measured on the routed tile. The side is sized from the placed area of the
       first full pass, about 82 um, and the die is about 770 x 200 um.
     - the layout check of the routed tile (checks/layout.py, utilization), utilisation_pct of
       sign-off
     - closed: the frozen side of 61.44 um gives 58.3% on the routed tile (tile-route-2, run T3,
       and signoff-tile-3), nearer 58% than one band period more or less
   * - S1
     - A short rst_n pulse clears res_valid through the raw pin, but the pipelined reset reaches
       the result FIFO later. A reduction that completes in between loads the FIFO, and res_valid
       rises again with an old tag after the reset.
     - breaks function
     - res_valid is held low from the first edge that samples rst_n low until the pipelined
       reset has left all flip-flops, and so is the flag event of any result that arrives from
       that edge on.
     - bench run reset_pulse
     - passed on the RTL (run function-1); netlists not yet run
   * - S2
     - Software clears FLAGS at the reg_clk edge that takes a new event for the same bit, and the
       new flag is lost.
     - loses a flag
     - A new event wins over a clear of the same bit, as next = (FLAGS & ~clear) | event.
       doc/interface.rst states it.
     - bench run axi, with a clear aligned to an event
     - passed on the RTL (run function-1)
   * - S3
     - Paths between clk and reg_clk had no allowance for skew between the two clock ports, so a
       skew at integration could break setup or hold across the domains.
     - breaks timing at integration
     - doc/interface.rst allows at most 30 ps of skew either way between the clk and reg_clk
       ports. The constraints of the flow and of sign-off add it to the setup and hold uncertainty
       between the two clocks.
     - the constraints, the sign-off timing runs
     - closed: the constraints hold the allowance, and the top meets hold at every corner in
       sign-off with it (signoff-top-5), after the ECO of top-eco-1 mended the flag register's
       clk to reg_clk path (-16.2 ps at SS in signoff-top-3)

A finding is closed when the test or run named in its row passes on the project's build, and
its status then names that run. A test that cannot run leaves the finding open. Later work that
changes the architecture is reviewed in the same way, and its findings join this table.
