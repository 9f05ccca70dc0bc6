Erfurt-VRU interface
====================

vru_top is the unit seen from the core. It takes reduction commands from the issue logic and
element beats from the register file, and returns one result per command. Software reaches its
control and status registers over AXI4-Lite on a second clock, reg_clk, which is clk divided by two.
The parameter LANES of vru_top sets the number of lanes and is 16.

Ports
-----

The ready and valid outputs, the result outputs and the read data come straight from
flip-flops. A budget is the delay outside the unit in both directions, counted from the mean clock
arrival at the unit's registers, with a minimum of 0. Each input is driven by BUFx4_ASAP7_75t_L
and each output drives 5 fF.

=============  ===  ==========  =======  ======  ================================================
Port           Dir  Width       Clock    Budget  Meaning
=============  ===  ==========  =======  ======  ================================================
clk            in   1                            core clock, 889 ps
reg_clk        in   1                            register clock, clk divided by two
rst_n          in   1           clk      445 ps  synchronous reset of the clk domain, active low
reg_rst_n      in   1           reg_clk  890 ps  synchronous reset of the register domain, active
                                                 low
elem_valid     in   1           clk      356 ps  a beat is offered
elem_data      in   64 x LANES  clk      356 ps  the beat, lane l at [64l+63:64l]
elem_mask      in   LANES       clk      356 ps  bit l is 1 when the element of lane l is active
elem_ready     out  1           clk      356 ps  the unit takes a beat
cmd_valid      in   1           clk      489 ps  a command is offered
cmd_length     in   9           clk      489 ps  number of elements, 0 to 511
cmd_scalar     in   64          clk      489 ps  scalar operand, binary64
cmd_tag        in   8           clk      489 ps  returned with the result
cmd_ready      out  1           clk      489 ps  the unit takes a command
res_valid      out  1           clk      400 ps  a result is offered
res_value      out  64          clk      400 ps  the sum, binary64
res_tag        out  8           clk      400 ps  the command's tag
res_flags      out  3           clk      400 ps  {NV, OF, NX} of the reduction
res_ready      in   1           clk      400 ps  the core takes the result
s_axi_awvalid  in   1           reg_clk  890 ps  write address valid
s_axi_awready  out  1           reg_clk  890 ps  write address ready
s_axi_awaddr   in   8           reg_clk  890 ps  write byte address, bits [1:0] ignored
s_axi_wvalid   in   1           reg_clk  890 ps  write data valid
s_axi_wready   out  1           reg_clk  890 ps  write data ready
s_axi_wdata    in   32          reg_clk  890 ps  write data
s_axi_wstrb    in   4           reg_clk  890 ps  write strobes, only bit 0 is used
s_axi_bvalid   out  1           reg_clk  890 ps  write response valid
s_axi_bready   in   1           reg_clk  890 ps  write response ready
s_axi_bresp    out  2           reg_clk  890 ps  OKAY (00) or SLVERR (10)
s_axi_arvalid  in   1           reg_clk  890 ps  read address valid
s_axi_arready  out  1           reg_clk  890 ps  read address ready
s_axi_araddr   in   8           reg_clk  890 ps  read byte address, bits [1:0] ignored
s_axi_rvalid   out  1           reg_clk  890 ps  read data valid
s_axi_rready   in   1           reg_clk  890 ps  read data ready
s_axi_rdata    out  32          reg_clk  890 ps  read data
s_axi_rresp    out  2           reg_clk  890 ps  OKAY (00) or SLVERR (10)
irq            out  1           reg_clk  890 ps  interrupt, active high, level
scan_en        in   1                    2 ns    scan shift enable, 0 in normal operation
scan_in        in   9                    2 ns    chains 0 to 7 on clk, chain 8 on reg_clk
scan_out       out  9                    2 ns    chain outputs, 0 until the chains are stitched
=============  ===  ==========  =======  ======  ================================================

The element ports are on the north edge, the scan ports on the south edge, and all others on the
west edge. The scan budget holds in shift mode, where both clocks run at 10 ns.

Handshakes
----------

A transfer takes place at a rising clock edge at which valid and ready are both high. An output
that changes at edge X, or is high from edge X, takes its new value just after X, so a handshake
that depends on it can happen at X+1 at the earliest. The unit holds res_valid and the result
unchanged until the result handshake. It places no further condition on elem_valid and
cmd_valid. The AXI4-Lite channels follow the AXI4-Lite protocol, and the unit holds each of its
valid outputs until its handshake.

Commands
--------

A command gives the length of the reduction (0 to 511 elements), the scalar and an 8-bit tag. The
command queue holds four commands. cmd_ready is high while the queue has room, CTRL.ENABLE is 1, and
the clk domain is out of reset. It follows a change of CTRL.ENABLE at the first clk edge after the
reg_clk edge that makes the change. A command leaves the queue at the edge of its last beat
handshake, or of its issue if its length is 0.

The register file sends B = ceil(length/LANES) beats for each command, in command order, and none
for a command of length 0. At 16 lanes B is 0 to 32. Beat b carries the elements b x LANES to
b x LANES + LANES - 1, and element i travels in lane i mod LANES. An element takes part in the
reduction when its elem_mask bit is 1 and its index is below the length. Other elements are
ignored whatever their data, including NaNs, and raise no flag. In the last beat, the lanes at or
beyond the length carry arbitrary data.

elem_ready is high only while the command at the head of the queue still owes beats, the lanes can
take them, and the result credit allows it. It is never high before the command that owns the beats
has been taken. The first beat of a command can be taken at the later of edge C+2 and edge T+9 of
the reduction before it, C being the command's handshake. elem_valid may be low between the beats
of a command.

Results
-------

Each command returns one result, in command order. res_tag is the command's tag as given, and
the unit does not require tags to differ.

Let e(l, b) be the element of lane l in beat b when it takes part, and -0.0 otherwise. Each
add below is an IEEE 754 binary64 addition:

- acc(l, k) = (...((-0.0 + e(l, k)) + e(l, k+4)) + ...) + e(l, k+4m), over the beats
  b = k, k+4, ... below B in increasing order.
- s0(l) = (acc(l, 0) + acc(l, 1)) + (acc(l, 2) + acc(l, 3)). For lanes LANES to 15, s0(l) = -0.0.
- s1(j) = s0(2j) + s0(2j+1) for j = 0 to 7, s2(k) = s1(2k) + s1(2k+1) for k = 0 to 3,
  s3(m) = s2(2m) + s2(2m+1) for m = 0 and 1, and s4 = s3(0) + s3(1).
- res_value = s4 + scalar.

A command of length 0 therefore returns -0.0 + scalar. That is the scalar itself, except that a
NaN scalar gives the canonical NaN, with NV when the scalar is a signalling NaN.

Each add rounds to nearest even and keeps subnormal operands and results. An exact zero sum of
operands of opposite sign is +0.0, and -0.0 + (-0.0) is -0.0. Any NaN result is the canonical quiet
NaN 0x7FF8000000000000. res_flags is the OR of the flags of all adds of the reduction:

=========  ====  =================================================================================
Bit        Flag  Raised by an add when
=========  ====  =================================================================================
2          NV    an operand is a signalling NaN, or the operands are infinities of opposite sign
1          OF    both operands are finite and the rounded sum overflows to an infinity
0          NX    the rounded sum differs from the exact sum, which includes all overflows
=========  ====  =================================================================================

A quiet NaN operand gives the canonical NaN without a flag. An infinity plus a finite number gives
the infinity without a flag. Addition raises neither divide-by-zero nor underflow, so no other flag
exists.

Latency and throughput
----------------------

Edges are rising edges of clk. T is the edge of the last element handshake of a command. A command
of length 0 issues at the later of edge C+1, C being its command handshake, and edge T+9 of the
reduction before it, and that edge takes the place of T. The figures hold without contention, that
is, with res_ready high and no earlier result waiting.

===================================================  ==============================================
Figure                                               Value
===================================================  ==============================================
res_valid high, after the last element handshake     from edge T+38
Latency, last element handshake to result handshake  39 edges (T+39), the limit is 40
Latency of a command of length 0                     at most 40 edges from its command handshake
                                                     on an idle unit
Beats after the last beat of a command               none taken at edges T+1 to T+8
Issue interval of reductions of B beats each         B+8 edges, and 9 for a reduction of length 0
                                                     (24 for 256 elements at 16 lanes)
Reductions in flight                                 at most 5
Results held while res_ready is low                  8, including the one at the port
===================================================  ==============================================

The sequencer starts a reduction only while the reductions in flight plus the results held are
fewer than eight. The workload run of the testbench prints FIGURE issue_cycles (the steady-state
interval of 256-element reductions) and FIGURE latency_cycles (the longest latency seen without
contention). The run fails when either exceeds its limit, 24 and 40.

Registers
---------

The registers are 32 bits wide on reg_clk. The byte address is s_axi_awaddr or s_axi_araddr, and
bits [1:0] are ignored. The unit accepts one outstanding write and one outstanding read.

======  ======  ======  ===========  =====================================================
Offset  Name    Access  Reset value  Meaning
======  ======  ======  ===========  =====================================================
0x00    CTRL    RW      0x00000000   unit enable and interrupt enables
0x04    FLAGS   RW1C    0x00000000   sticky exception flags
0x08    INFO    RO      0x00010010   lane count and version (at 16 lanes)
other           none                 read data 0 with SLVERR, writes ignored with SLVERR
======  ======  ======  ===========  =====================================================

========  ======  =======  ======  ======  ========================================
Register  Bits    Field    Access  Reset   Meaning
========  ======  =======  ======  ======  ========================================
CTRL      0       ENABLE   RW      0       1 lets the unit take commands
CTRL      4       IE_NX    RW      0       interrupt on FLAGS.NX
CTRL      5       IE_OF    RW      0       interrupt on FLAGS.OF
CTRL      6       IE_NV    RW      0       interrupt on FLAGS.NV
CTRL      others           RO      0       read as 0, writes ignored
FLAGS     0       NX       RW1C    0       a result had NX set
FLAGS     1       OF       RW1C    0       a result had OF set
FLAGS     2       NV       RW1C    0       a result had NV set
FLAGS     others           RO      0       read as 0, writes ignored
INFO      7:0     LANES    RO      LANES   number of lanes
INFO      15:8             RO      0       read as 0
INFO      31:16   VERSION  RO      0x0001  version of the register map
========  ======  =======  ======  ======  ========================================

FLAGS takes the flags of a result at the first reg_clk edge after the result register loads (edge
T+38), even while the result waits in the FIFO. Writing 1 to a FLAGS bit clears it. irq is high while
a FLAGS bit and its enable in CTRL are both 1. It comes from a flip-flop and follows a change of
FLAGS or CTRL one reg_clk edge later.

AW and W are taken independently. s_axi_awready is high while no write address is held and no write
response is pending, and s_axi_wready likewise for the write data. The write takes effect at the
reg_clk edge after both are held, and s_axi_bvalid is high from that edge until the response
handshake. s_axi_arready is high while no read response is pending. The read data is sampled at the
edge of the read address handshake, and s_axi_rvalid is high from that edge until the read data
handshake.

Resets
------

Both resets are synchronous and active low, and each is sampled at the rising edges of its
clock. No port takes a transfer while the logic behind it is in reset.

rst_n alone
~~~~~~~~~~~

Let R be the first clk edge that samples rst_n low, and L the number of edges at which it is
sampled low. The effects are:

- cmd_ready, elem_ready and res_valid are low from edge R. A command, beat or result transferred at
  edge R is dropped with the rest of the traffic.
- The queued commands and the reductions in flight are dropped without a result or a flag. The
  results held in the FIFO are dropped too. Their flags have reached FLAGS already, except in the
  case of a result that enters the FIFO at edge R-1 (see `Requests that meet`_).
- All clk-domain flip-flops are reset at edges R+3 to R+L+2. cmd_ready and elem_ready stay low
  through edge R+L+2.
- CTRL, FLAGS and irq keep their values, and the register domain runs on.

The register file and the issue logic of the core are reset by the same rst_n, so no beats are
owed after the reset. With CTRL.ENABLE at 1, cmd_ready is high from edge R+L+3, and the first command
after the reset can be taken at edge R+L+4. Its beats and its result then follow the normal timing.

reg_rst_n alone
~~~~~~~~~~~~~~~

Let R be the first reg_clk edge that samples reg_rst_n low, and L the number of reg_clk edges at
which it is sampled low. The effects are:

- s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid and s_axi_rvalid are low from edge R. A
  transfer at edge R is dropped, and a pending response is not given.
- A write whose address and data are both held at edge R takes effect at R, and its response is
  not given.
- CTRL, FLAGS, irq and the channel state are reset at edges R+1 to R+L.
- Flag events that a reg_clk edge from R to R+L would take are lost.
- CTRL.ENABLE is 0 from edge R+1, so cmd_ready is low from the first clk edge after R+1. The clk
  domain runs on, and the commands already taken complete and return their results.

The ready outputs are high again from edge R+L+1, and the first access after the reset can be
taken at edge R+L+2. It finds CTRL at 0, and FLAGS holds only the events taken from edge R+L+1
on. The core's AXI4-Lite master is reset by the same
reg_rst_n, so it does not wait for a dropped response.

Requests that meet
------------------

The table gives the outcome wherever two requests meet on one address or resource.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A write of 1 to a FLAGS bit takes effect at the reg_clk edge that takes a new flag event for
       the same bit
     - The new flag wins. The next value is (FLAGS & ~clear) | event, so the bit stays 1.
   * - A read and a write of one register at the same reg_clk edge
     - The read returns the value before the write. The same holds for a read of FLAGS at the edge
       that takes a flag event.
   * - The write address comes before the write data, after it, or with it
     - The outcome is the same. The write takes effect at the edge after the later of the two
       handshakes.
   * - An access to an offset other than 0x00, 0x04 and 0x08
     - The response is SLVERR. A read returns 0, and a write changes nothing.
   * - A write to CTRL, FLAGS or INFO with s_axi_wstrb[0] at 0
     - Nothing changes, and the response is OKAY. s_axi_wstrb[3:1] are ignored, because only byte 0
       holds writable bits.
   * - A write to INFO
     - It is ignored, and the response is OKAY.
   * - CTRL.ENABLE is cleared at reg_clk edge W while a reduction runs
     - A command can still be taken at the first clk edge after W, and cmd_ready is low from that
       edge. Each command already taken completes, its beats are taken, and its result returns.
   * - res_ready is low while results arrive
     - Up to eight results are held. The sequencer starts no reduction while the reductions in
       flight plus the results held reach eight, and elem_ready stays low. Commands are still taken
       until the queue is full. No result is lost or reordered.
   * - A result is taken at the same edge as another result enters the FIFO
     - Both happen, and the order is kept.
   * - A handshake at the edge that first samples a reset
     - The transfer is dropped with the rest of the traffic. The ready outputs of that domain are
       low from that edge.
   * - rst_n is low for a single clk edge
     - res_valid, cmd_ready and elem_ready are held low from that edge R until the pipelined reset
       has left all flip-flops, through edge R+3, and so is the flag event of any result that
       arrives from edge R on. No result of the dropped work appears, even one that reaches the
       result FIFO before the reset does. With CTRL.ENABLE at 1, cmd_ready is high again from edge
       R+4.
   * - A result enters the FIFO at edge X, and rst_n is first sampled low at X+1
     - The result is dropped, but its flags reach FLAGS. Its flag event was taken at edge X and is
       held through the cycles after X and X+1 whatever rst_n does, so one of the reg_clk edges X+1
       and X+2 samples it. A result that would enter the FIFO at edge X+1 or later is dropped with
       its flags.
   * - rst_n and reg_rst_n are asserted together or overlap
     - Each reset acts on its domain as described above. The order is free.
   * - A flag event arrives while reg_rst_n is low
     - The event is lost.

Integration
-----------

When you integrate the unit, you must meet these conditions:

- Reset the core's register file and issue logic with rst_n, so that they abandon their element and
  command streams together with the unit.
- Reset the AXI4-Lite master with reg_rst_n.
- Derive reg_clk from clk by division by two, with its rising edges on rising edges of clk, and
  deliver it to its port within 30 ps of clk, early or late.
- Send exactly ceil(length/LANES) beats for each command, in command order.
- Hold scan_en at 0 outside scan test.
