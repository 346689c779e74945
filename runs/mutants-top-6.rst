Mutants 6: survivors of draw top115-s6 at the top
==================================================

The whole sign-off run top115-s6 drew the top's mutants at seed 6 and ran
them on the bench of commit d303e58. It passed the mutants check::

    pass all      93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
    pass control  90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

Four mutants survived. Three are now caught by new tests, and one changes
nothing that the ports can show.

=======  ========  ======================================================  ==========================
Mutant   Kind      Place and change                                        Outcome
=======  ========  ======================================================  ==========================
5        all       the sequencer's ``wgt_none``: ``block_first`` stuck     caught by the random run
                   at 0 in ``block_first & (wgt_ahead == '0)``
15       all       ``u_reg_reset_sync``: the clock of the second           caught by the resets run
                   asynchronous stage (``u_second``) inverted
94       control   the sequencer's ``wgt_two_push``: ``wgt_ahead >=        caught by the random run
                   k_left[1:0] + 1`` stuck at 1
109      control   an element's ``mtag[TAG_VALID]`` stuck at 1 in the      no port shows it
                   ``clear`` term
=======  ========  ======================================================  ==========================

The sign-off's mutated design of the draw was built with the new bench, as
its mutants check builds it, and each of the bench's eight runs was made
with the sign-off's arguments (``+verilator+seed+1 +verilator+rand+reset+1``
and each run's plusargs) and with ``+signoff_mutant`` 5, 15, 94 and 109.
Faults of the same kind on the other side of each pair, and four more for
the reset checks, were made by hand in a copy of the RTL outside the
repository, each selected by a plusarg, and the copy also carried the
probes quoted below. Without a mutant or a fault
all eight runs pass, and ``make test`` passes, the tile's runs included.

Stop at the first step of a row block
-------------------------------------

A stop that takes effect while the steps wait at the first step of a row
block other than the first, with both queues empty and no transfer arriving,
must drop that row block, because neither port has taken one of its
transfers. The sequencer finds this case with ``stop_none``, the AND of
``act_none`` and ``wgt_none``. Mutant 5 holds ``wgt_none`` at 0, so the
stop keeps the row block and the stream runs it whole. The bench's stops
land in the middle of a row block, at its last step, or at a boundary with
both feeders at full rate, so no queue was ever empty at a row block's first
step when a stop took effect.

The random run now ends with a stream of three row blocks (W = 64, K = 24)
whose feeders stop after the transfers of row block 0. Once STEPS reads 48,
the end of row block 0, a stop is written while the feeders stay idle, and
only its acknowledge releases the trailing transfers. The stream must end
after row block 0 with its 31 trailing transfers, STATUS must read busy
after the stop and done at the end, and BLOCKS must still read 3. The
feeders are idle from before the request until after the acknowledge, so
the stop's exact cycle does not matter. Mutant 5 fails the random run and
no other, and the same fault made by hand in ``act_none`` fails the random
run at the same line::

    ERROR 23101.554 ns, cycle 25986: act_ready is 1 after the last transfer of the stream

Stop in the last steps of a row block
-------------------------------------

In the last four steps of a row block's last pass, the sequencer counts a
queue as reaching into the next row block when it holds more transfers than
there are steps left, or as many when a transfer is accepted in that cycle
(``act_two_push``, ``wgt_two_push``). Mutant 94 takes every weight accepted
in that window as one of the next row block, so the stop keeps one row
block too many. That only shows when the stop takes effect in a cycle with
a weight transfer, within those four steps, while the activation queue
holds nothing of the next row block.

The probe printed the sequencer's state in the cycle of each stop. The
stops at the last step of the next to last row block hold back the last
weight while the activation queue fills with row block 1's first transfers.
Three of those five stops took effect at the last step with four
activations queued, so the activation side already reported row block 1 and
masked the weight side, and two took effect after the boundary. The stops
at a boundary run both feeders at full rate with full queues, and landed
with four transfers queued and no push, or in the middle of a row block.
The stops within a row block land in its first pass. A fault stuck at 1 in
``act_two_push``, the same fault in ``wgt_two_push`` and mutant 94 itself
passed all eight runs of the old bench.

The random run now has four further streams of two row blocks (W = 64,
K = 24). In each, both feeders hold row block 0's last four transfers until
STEPS reads 44, a stop is written, and the four transfers are released on
both ports 7, 8, 9 or 10 edges of clk after the edge of reg_clk that
samples the request. They then arrive one a cycle, each accepted just ahead
of its step. Row block 1's transfers are held until the stop is
acknowledged, so every stream must keep row block 0 alone wherever the stop
lands. The probe saw every stop take effect in a cycle with a transfer on
both ports:

=====  ==========================  =====================  ==================
Lead   Steps of row block 0 left   Transfers queued for   Mutant's outcome
                                   them (act, wgt)
=====  ==========================  =====================  ==================
7      3                           1, 1                   keeps row block 1
8      4                           1, 1                   keeps row block 1
9      4                           0, 0                   keeps row block 1
10     4                           0, 0                   keeps row block 1
=====  ==========================  =====================  ==================

Mutant 94 fails the random run and no other, and both faults made by hand
fail the random run at the same line::

    ERROR 24469.725 ns, cycle 27525: act_ready is 1 after the last transfer of the stream

The leads depend on the nominal clock periods, like those of the stop at
the last step. A change of period would need them found again with a probe.

Reset edges in functional operation
-----------------------------------

Mutant 15 clocks the register domain's second asynchronous stage on the
falling edge of reg_clk. Its set is asynchronous, so the assertion reaches
the two plain flops as before, and the reset still takes effect at the
third edge. At the release the second stage follows the first half a cycle
after it instead of a whole one, so the register domain works again from
the fourth rising edge after reg_rst_n rises instead of the fifth. The
bench only required reg_ack not to rise before the ninth edge. A request
raised at once is sampled at the fifth edge and acknowledged at the tenth
with the nominal clocks, and the mutant acknowledges it at the ninth. The
same fault on the compute side was caught already, because act_ready and
wgt_ready rise at the first edge at which the domain works, and every run
checks them at the four edges before the fifth.

The resets run now resets each domain alone in functional operation, right
after its scan_mode part. Each pin falls and rises 0.3 of a period before a
rising edge of its clock, far from the first stage's setup window, so the
specification's extra edge for a late first stage does not apply. For rst_n
the ports are ready before the reset, act_ready and wgt_ready must be 1 at
edges 1 and 2 after the fall and 0 from edge 3, and 0 at edges 1 to 4 after
the rise and 1 at edge 5. For reg_rst_n a read holds reg_ack at 1 with
reg_req kept high into the reset, and reg_ack must be 1 at edges 1 and 2
and 0 at edge 3. A read raised at the first falling edge after the rise
must then see reg_ack at 0 up to edge 9 and at 1 at edge 10, with K's
value. Edge 10 is the fifth edge after the sampling one, the same latency
that every access of the bench is held to.

=======================================  ==================================================================
Fault                                    First message of the new checks in the resets run
=======================================  ==================================================================
15, sign-off's mutated design            reg_ack is 1 at edge 9 of reg_clk after reg_rst_n rose, with
                                         reg_req raised after edge 1
reg side, ``u_second`` on the falling    the same
edge, by hand
clk side, ``u_second`` on the falling    act_ready 1, wgt_ready 1 at edge 4 of clk after rst_n rose
edge, by hand
reg side, one plain stage less           reg_ack is 0 at edge 2 of reg_clk after reg_rst_n fell
reg side, one plain stage more           reg_ack is 1 at edge 3 of reg_clk after reg_rst_n fell
clk side, one plain stage less           act_ready 0, wgt_ready 0 at edge 2 of clk after rst_n fell
clk side, one plain stage more           act_ready 1, wgt_ready 1 at edge 3 of clk after rst_n fell
=======================================  ==================================================================

With one plain stage more, the release checks fail too (reg_ack is 0 at
edge 10, act_ready 0 at edge 5 of clk). The clk-side fault on ``u_second``
already failed every run of the old bench on the existing check at
power-up, and the clk-side fault with one stage less fails that check too.
The new bench ran the hand-made faults in the resets run alone. The
assertion checks do not fail on mutant 15, which does not move the
assertion, and mutant 15 passes the other seven runs.

Clear of a stale lane
---------------------

Mutant 109 is a restriction of mutant 29 of the first round (mutants 1),
which held ``mtag[TAG_VALID]`` at 1 in both of its uses. It changes only
``clear`` and leaves the ``copy_pending`` term, which mutant 108 of that
round changed alone. ``clear`` then differs from the design only for a lane
with the valid tag at 0 and the first tag at 1. As the first round showed,
such lanes exist only after a reset, which clears the valid bits but not
the other tags, and they enter each row ahead of the next stream's first
lane. A spurious clear leaves the accumulator at 0, since an invalid lane
multiplies by a zero weight, and the pass's own first lane replaces it
before any copy. Copies still need a valid last lane, so every copied value
is the design's. The first round's argument for the clear term therefore
covers mutant 109 in every element.

A probe in the copy counted the step edges, out of reset, at which the
element of mutant 109 (``u_tile_1_1``, row 2, column 4) saw such a lane: 20
in each of the registers, random, w64, depth, resets and workload runs, 13
in handshake and 2 in power_up. The fault is therefore excited in every
run. The sign-off's mutated design with ``+signoff_mutant=109`` passed all
eight runs of the new bench.

Bench time
----------

CPU seconds per run as the simulator reported them, the least of three
runs each, with the bench built by the sign-off's own build command on the
RTL, the runs before and after side by side (load average 4 to 9):

===========================  ==============  ==========  ==========
Run                          simulated (us)  before (s)  after (s)
===========================  ==============  ==========  ==========
registers                              13         3.20        3.40
random                             23 / 29        5.65        7.35
w64                                    20         6.56        6.68
depth                                  14         3.53        3.36
resets                                 10         2.76        2.68
power_up                                4         0.93        0.91
handshake                              23         5.55        5.25
workload                               38        11.88       12.07
total                                            40.06       41.71
===========================  ==============  ==========  ==========

Only the random run grew in simulated time, by 6 us for the five new
streams, which cost about 1.7 s at this load. The resets run's new part
takes about 120 cycles of clk, and its later streams are drawn differently
because the sink draws its ready in those cycles too. The other runs moved
by noise. The bench check of run top115-s6 reported 47 s for all runs at
its own load, before this change.

Not checked
-----------

The sign-off's mutants check was not run again, so other draws are not
known. A stop at the first step of a row block that one port alone has
begun was tried while writing the test and kept the row block, but it is
not in the bench, to save time. The last-step stops rest on the probe's
leads at the nominal periods. The reg_ack check after the register reset
holds the design to the bench's nominal five edges after the sampling one,
where the specification allows four to six. Mutant 109's probe counts were
not split by the time at which the lanes arrived, and the first round's
reset sweep was not run again. The gate-level runs of the bench and the
sign-off's coverage check were not run.
