Thielsen-GEMM interface specification
======================================

Thielsen-GEMM multiplies a stream of INT8 activation rows by a stream of
INT8 weight columns in an output-stationary array of 16 rows by 32 columns,
requantizes each result to INT16, normalizes every row of a row block with
its own mean and reciprocal standard deviation and with per-column gamma and
beta, and returns INT8 results, two per cycle. This document states what is
seen at the ports and registers, fully enough to verify the block from. The
figures are for the planned build with ROWS_PER_TILE = 4 (R = 16 array rows).

Ports
-----

All operand and result interfaces are valid/ready: a transfer happens in a
cycle of ``clk`` in which both valid and ready are 1. Valid must not depend on
ready. An operand port's valid may fall without a transfer. Data must be
stable while valid is 1 and ready is 0.

=================  =====  =====  ========  ==============================================
Port               Dir    Width  Clock     Description
=================  =====  =====  ========  ==============================================
clk                in     1                compute clock, 1.125 GHz
rst_n              in     1                compute reset, active low, asynchronous assert
act_valid          in     1      clk       activation transfer valid
act_data           in     128    clk       activation of array row r in [8r+7:8r], INT8
act_ready          out    1      clk       activation transfer accepted
wgt_valid          in     1      clk       weight transfer valid
wgt_data           in     256    clk       weight of array column c in [8c+7:8c], INT8
wgt_ready          out    1      clk       weight transfer accepted
res_valid          out    1      clk       result transfer valid
res_data           out    16     clk       two INT8 results, see Results
res_ready          in     1      clk       result transfer accepted
reg_clk            in     1                register clock, 250 MHz, asynchronous to clk
reg_rst_n          in     1                register reset, active low, asynchronous assert
reg_req            in     1      reg_clk   register request
reg_write          in     1      reg_clk   1 for a write, 0 for a read
reg_addr           in     32     reg_clk   byte address
reg_wdata          in     32     reg_clk   write data
reg_ack            out    1      reg_clk   register acknowledge
reg_rdata          out    32     reg_clk   read data, valid while reg_ack is 1 after a read
scan_en            in     1      shift     scan shift enable, 0 in functional operation
scan_mode          in     1                test mode, 0 in functional operation
scan_in            in     20     shift     scan chain inputs
scan_out           out    20     shift     scan chain outputs
=================  =====  =====  ========  ==============================================

Every output comes straight from a register.

Operation
---------

Software writes the configuration registers, writes gamma and beta for the
columns in use, and writes 1 to CONTROL.start. The block then takes one
stream of operands. The stream covers BLOCKS row blocks. A row block is R
rows by W columns, where W is the width selected by WIDTH, and is computed in
W / 32 passes. Pass p of a row block (the column block p) produces columns
32p to 32p + 31 of that row block with a reduction depth of K.

A stream of P = BLOCKS x W / 32 passes has exactly P x K + 31 transfers on
the activation port and as many on the weight port. The block consumes one
transfer from each port together, so a transfer on one port may be accepted
before its partner arrives, but the array advances only when both are
present. Pass q of the stream (q = b x W / 32 + p for row block b and column
block p) uses activations A_q[r][k] and weights W_q[k][c], k = 0 to K - 1.

The operands are pre-skewed by the feeders. Transfer t of the activation
port carries, for each array row r, A_q[r][k] where t - r = q x K + k, and 0
(any value) where t - r is outside 0 to P x K - 1. Transfer t of the weight
port carries, for each array column c, W_q[k][c] where t - c = q x K + k, and
any value where t - c is outside 0 to P x K - 1. The values outside the range
are padding and are not used.

For each pass the array computes, for every row r and column c,

  acc[r][c] = sat32(... sat32(sat32(P_0) + P_1) ... + P_{K-1})

where P_k = A_q[r][k] x W_q[k][c] and sat32 saturates to the range
-2^31 to 2^31 - 1 after every addition. The first product of a pass replaces
the previous accumulator.

Once the last transfer of a stream has been accepted, act_ready and
wgt_ready stay 0 until the next start. From a compute reset until the start
of the first stream, each port takes up to four transfers, which that stream
uses. A compute reset discards them.

Requantization
--------------

Each accumulator is shifted right arithmetically by SHIFT, rounded half to
even and saturated to INT16::

  x = sat16(round_half_even(acc / 2^SHIFT))

With SHIFT = 0, x = sat16(acc). round_half_even rounds to the nearest
integer, and a value exactly halfway between two integers to the even one.

Statistics
----------

For each row r of a row block, with the W values x of that row:

* ``sum`` is the sum of the x (25 bits, signed).
* ``sumsq`` is the sum of the x squared (40 bits, unsigned).
* ``L = log2(W)`` (6 to 9).
* ``mean_q9 = sum x 2^(9 - L)``. This is the mean with 9 fraction bits, and
  it is exact.
* ``ex2_q18 = sumsq x 2^(18 - L)`` (49 bits, unsigned, exact).
* ``var_q18 = ex2_q18 - mean_q9^2``. It is never negative.
* ``v = var_q18 + EPS x 2^10``, and v = 1 where this sum is 0.

The reciprocal square root takes v (up to 50 bits) and gives a mantissa m1
and an exponent e, with rstd = m1 x 2^-15 x 2^(9 - e):

1. ``n`` is the index of the highest set bit of v, and ``s = n`` rounded down
   to an even number, so that ``e = s / 2``.
2. ``mq = v x 2^(14 - s)`` for s <= 14, else ``floor(v / 2^(s - 14))``. mq
   lies in 2^14 to 2^16 - 1 and stands for v / 2^s in 1.0 to 4.0 with 14
   fraction bits.
3. ``i = floor(mq / 2^10)`` (16 to 63), and ``y0 = TABLE[i]``.
4. ``t = floor(mq x y0^2 / 2^30)``, ``h = 3 x 2^14 - t``, and
   ``m1 = floor(y0 x h / 2^15)``. This is one Newton step, in which m1 has 15
   fraction bits.

``TABLE[i] = round(2^15 / sqrt((i + 0.5) / 16))`` for i = 16 to 63, rounded
half up. The values are (generated by scripts/gen_rsqrt_table.py, which
also writes the RTL table):

==  =====  ==  =====  ==  =====  ==  =====  ==  =====  ==  =====
 i  y0      i  y0      i  y0      i  y0      i  y0      i  y0
==  =====  ==  =====  ==  =====  ==  =====  ==  =====  ==  =====
16  32268  24  26481  32  22992  40  20596  48  18821  56  17438
17  31332  25  25956  33  22646  41  20346  49  18630  57  17285
18  30474  26  25462  34  22315  42  20106  50  18444  58  17137
19  29682  27  24994  35  21999  43  19873  51  18264  59  16992
20  28949  28  24552  36  21695  44  19649  52  18090  60  16851
21  28268  29  24132  37  21404  45  19431  53  17920  61  16714
22  27632  30  23733  38  21124  46  19221  54  17755  62  16579
23  27038  31  23354  39  20855  47  19018  55  17594  63  16448
==  =====  ==  =====  ==  =====  ==  =====  ==  =====  ==  =====

Normalization
-------------

For a value x in row r and column c of a row block, with gamma[c] and
beta[c] from the GAMMA_BETA window (both signed, 8 fraction bits)::

  d   = x x 2^9 - mean_q9                      (exact)
  z   = sat20(floor(d x m1 / 2^(3 + e)))       (20 bits, 12 fraction bits)
  y   = z x gamma[c] + beta[c] x 2^12          (20 fraction bits)
  out = sat8(round_half_even(y / 2^20))

sat20 saturates to -2^19 to 2^19 - 1, sat8 to -128 to 127. Column c counts
from 0 at the row block's first column, so gamma[c] and beta[c] apply to the
same column in every row block.

Results
-------

Results leave in the order in which the array drains: row block by row
block, then column block p = 0 to W / 32 - 1, then column pair j = 0 to 15
(columns 32p + 2j and 32p + 2j + 1), then row r = R - 1 down to 0. Each
transfer carries the result of column 32p + 2j in res_data[7:0] and of column
32p + 2j + 1 in res_data[15:8], both for row r. A stream therefore gives
BLOCKS x W x R / 2 result transfers.

res_valid never falls without a transfer. When res_ready is held at 0 the
block stops taking operands once its buffers are full, and every result is
still delivered in order once res_ready returns. With res_ready held at 0
from a stream's start, the block takes (2 x W / 32 + 2) x K + 6 transfers on
each port, or the whole stream where that is fewer.

Throughput
----------

With operands always valid and res_ready always 1, the array consumes one
transfer per port in every cycle for K >= 256, so the array performs 512
multiply-accumulates per cycle, and results leave at two per cycle. For
smaller K the array waits for the drain of the previous pass, and results
stay correct, down to K = (R + 32) / 2 = 24. Shorter passes are refused,
because a third pass's copy would reach the first column pair before the
first pass's last pairs have drained, and the array would wait for ever.

Registers
---------

Registers are 32 bits wide, at byte addresses that are multiples of 4;
reg_addr[1:0] is ignored. Reserved bits read 0 and ignore writes. An address
that no register decodes reads 0 and ignores writes. The configuration
registers may be written at any time; a stream uses the values that they hold
when its start is written.

=========  ===========  ======  ====================================================
Address    Name         Access  Fields
=========  ===========  ======  ====================================================
0x0000     CONTROL      W       bit 0 start, bit 1 stop; reads 0
0x0004     STATUS       R       bit 0 busy, bit 1 done, bit 2 k_refused; reset 0
0x0008     K            RW      bits 17:0, reduction depth, 24 to 262,143; reset 256
0x000C     WIDTH        RW      bits 1:0, 0: 64, 1: 128, 2: 256, 3: 512 columns; reset 3
0x0010     SHIFT        RW      bits 4:0, requantization shift; reset 0
0x0014     EPS          RW      bits 15:0, added to the variance as EPS x 2^-8; reset 0
0x0018     BLOCKS       RW      bits 15:0, row blocks in a stream; reset 1
0x0020     STEPS        R       array steps in the current or last stream; reset 0
0x0024     RESULTS      R       result transfers in the current or last stream; reset 0
0x0028     STALLS       R       cycles in the current or last stream in which the array waited; reset 0
0x1000     GAMMA_BETA   RW      512 words at 0x1000 + 4c: gamma[c] in 15:0, beta[c] in 31:16
=========  ===========  ======  ====================================================

CONTROL.start starts a stream when the block is idle (STATUS.busy = 0) and
BLOCKS is not 0. It clears STATUS.done, STATUS.k_refused is left as it is, and
the counters restart from 0. A start while busy is ignored. A start with
BLOCKS = 0 restarts the counters from 0, sets STATUS.done at once and takes no
transfer. A write with both start and stop set is a start when the block is
idle and a stop when it is busy.

CONTROL.stop, while busy, ends the stream after the row blocks that have
begun. A row block has begun once either operand port has accepted one of
its transfers, counting a transfer in the cycle in which the stop takes
effect, and the first row block of a stream always counts as begun. The
stream then has (the row blocks begun) x W / 32 passes, and its transfer
count follows from that, with the 31 trailing transfers. A stop while idle
does nothing.

STATUS.busy is 1 from a start until the last result of the stream has been
transferred, and STATUS.done is then set. A K write stores bits 17:0 of the
data. If they are below 24 the write is refused: K keeps its value and
STATUS.k_refused is set until the next accepted K write.

STEPS counts the cycles in which the array advanced, RESULTS the result
transfers, and STALLS the cycles of clk in which STATUS.busy is 1 and the
array did not advance. A stream of P passes takes P x K + 49 steps. All
three stop at 2^32 - 1.

A GAMMA_BETA write changes one column's gamma and beta. Writes and reads of
GAMMA_BETA during a stream complete normally, and whether results of that
stream use the old or the new values is free.

Register port
-------------

The register port is a four-phase handshake in the reg_clk domain:

1. The host raises reg_req with reg_write, reg_addr and reg_wdata, which stay
   stable until reg_ack rises.
2. The block performs the access in the compute domain and raises reg_ack.
   After a read, reg_rdata holds the data while reg_ack is 1.
3. The host drops reg_req.
4. The block drops reg_ack. The host may raise reg_req again after that.

With the nominal clocks reg_ack rises at the fourth to sixth rising edge of
reg_clk after the edge that samples reg_req (the fifth to seventh for
GAMMA_BETA, which waits for the gamma and beta memory), and falls at the
edge after the one that samples reg_req low. The count moves by one edge with
the phase between the two clocks, since the request and the acknowledge each
pass a synchronizer. A new request must not be raised while reg_ack is still 1.
Either clock may run below its nominal frequency, provided clk is at least as
fast as reg_clk; the cycle counts above hold at the nominal clocks.

Resets
------

rst_n resets the compute domain and reg_rst_n the register domain. Each pin
may fall and rise at any time, and passes a reset synchronizer of its own
clock: two flops with an asynchronous reset, then two plain flops, so that
both its assertion and its release reach every register of the domain at one
edge. A reset takes effect at the third rising edge of its clock after the
pin falls (the fourth where the first edge meets the fall in its setup
window), and the domain works normally again from the fifth rising edge
after the pin rises (the sixth at the latest). rst_n must be held low for at
least 16 cycles of clk, and reg_rst_n for at least 4 cycles of reg_clk, with
both clocks running. After either reset is released, the first request or
transfer may follow in the next cycle.

From the third rising edge of clk after rst_n falls (the fourth at the
latest) until the reset ends, act_ready, wgt_ready and res_valid are 0, and
no register access is performed. A transfer at an earlier edge is an
ordinary one: a result taken there is a correct result of the stream. A
compute reset ends any stream and discards its other operands and results,
and the registers return to their reset values. The GAMMA_BETA window is held in an SRAM: a reset does not change
it, and its contents are undefined after power-up until each word is
written.

reg_ack is 0 from the third rising edge of reg_clk after reg_rst_n falls
(the fourth at the latest) until the reset ends.

At power-up both resets must be asserted, and rst_n must not be released
before reg_rst_n has been asserted for 4 cycles of reg_clk, so that the
register side has dropped any request of its power-up state before the
compute side leaves its reset. Until both resets have taken effect the
outputs are undefined.

A reset of one domain alone has these outcomes for a register access:

==============================================  ===============================================
Phase when the reset takes effect               Outcome
==============================================  ===============================================
rst_n, before the access is performed           The access is performed once the compute reset
                                                ends, on the reset register values, and then
                                                acknowledged. A GAMMA_BETA write may already
                                                have reached the memory before the reset; it
                                                is then written again with the same value.
rst_n, after the access is performed            The access completes normally, also where
                                                reg_ack has not yet risen, and is not performed
                                                again: the compute side's acknowledge has no
                                                reset and falls only with the request. A read
                                                returns the data read before the reset.
reg_rst_n, before reg_req is seen               The access is lost and nothing is performed.
reg_rst_n, after reg_req is seen and before     The access is abandoned. The compute domain
reg_ack rises                                   performs it or not: either outcome is allowed,
                                                and a write is then either whole or absent.
reg_rst_n, while reg_ack is 1                   The access was performed. The host sees reg_ack
                                                fall with the reset.
==============================================  ===============================================

reg_req must be 0 while reg_rst_n is low, and after a register-domain reset
the host may raise its next request in the first cycle after the reset ends.
