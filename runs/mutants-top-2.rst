Mutants 2: survivors of two more draws at the top
=================================================

Two further draws of the top's mutants check, top115-s1 and top115-s2, ran
on the bench of commit 2763bd0, before the scan-mode reset checks of the
first round (mutants 1). Eight mutants survived. Two are now caught, two
need the long overflow stream of mutant 18 of the first round, and four
change nothing that the ports can show.

=======  =========  ========  =====================================================  ==========================
Mutant   Draw       Kind      Place and change                                       Outcome
=======  =========  ========  =====================================================  ==========================
3        top115-s1  all       an element's step gate loses its reset term            no port shows it
                              (``step | ~rst_n`` becomes ``step``)
6        top115-s1  all       ``u_normalize.stream_ending`` resets to 1              caught by the resets run
26       top115-s1  all       an element's overflow: ``previous[31]`` stuck at 0     needs the overflow stream
                              in ``previous[31] ^ total[31]``
107      top115-s1  control   ``blocks_left == 2`` stuck at 0 in the sequencer's     caught by the random run
                              ``main_after_stop``
27       top115-s2  all       an element's saturation limit, ``limit[31]`` stuck     needs the overflow stream
                              at 0
95       top115-s2  control   ``u_normalize.scaled_pair_first`` stuck at 1           no port shows it
97       top115-s2  control   ``command_complete`` stuck at 1 as the load of         no port shows it
                              ``returned_rdata``
101      top115-s2  control   ``stream_start`` stuck at 0 as the clear of the        no port shows it
                              sequencer's ``next_col``
=======  =========  ========  =====================================================  ==========================

Every fault was made by hand in a copy of the RTL outside the repository,
each selected by a plusarg, with an element's fault placed in all 512
elements at once. The bench was built from that copy as ``make test`` builds
it and run with the sign-off's own arguments (``+verilator+seed+1
+verilator+rand+reset+1`` and each run's plusargs). The bench at commit
eacd321, which includes the scan-mode reset checks, passed all eight runs
for each of the eight faults, so none of them was caught before this change.
The sign-off's own mutated designs of both draws were also built with the
new bench, as its mutants check builds them, and run with each mutant's
``+signoff_mutant`` number. Mutants 6 and 107 fail there as below, and the
other six pass all eight runs.

Busy after a reset
------------------

Mutant 6 starts every stream after a compute reset with ``stream_ending``
already set. The first result transfer that leaves the reservation count at
0 then ends the stream, so STATUS.busy falls and STALLS stops counting while
results are still to come. Within a row block the normalize reads a word
every four cycles and the count stays above 1, so the early end needs a
pause between row blocks in which the result queue runs empty. No stream
after a reset had that pause. They had one row block, a slow sink or short
passes, with which the next row block is ready before the normalize has
finished the previous one.

The stream after both resets in the resets run now has two row blocks of
W = 64, a pass depth of 260 to 296 (longer than the 256 cycles that a
column block takes to drain) and a sink that is always ready. The
normalize then waits for row block 1's statistics with its queue empty. The
fault in the copy of the RTL and the sign-off's mutated design of draw
top115-s1 (``+signoff_mutant=6``) both fail the resets run, and no other::

    ERROR 10469.370 ns, cycle 11777: STEPS 1097 and STALLS 495 do not add up
      to the 2315 to 2348 cycles from start to the last result

Stop in the last step of a row block
------------------------------------

Mutant 107 differs only when a stop takes effect in the cycle of the last
step of the next to last row block, while a queue already holds a transfer
of the last row block. That row block has then begun and must be kept, but
the mutant clears ``in_main`` and the stream ends one row block short. The
existing stops are aimed at a transfer count through the register port,
whose latency moves the stop by several cycles, and none landed in that
cycle.

The random run now ends with five streams of two row blocks of W = 64 and
K = 24. In each, the last weight transfer of row block 0 is held back while
the activation queue fills with row block 1's first transfers, a stop is
written, and the weight is released 6 to 10 edges of clk after the edge of
reg_clk that samples the request. Row block 1 has begun in every case, so
every stream keeps both row blocks whatever cycle the stop takes. A probe
in the copy of the RTL saw the stop meet the last step at leads 7 and 8.
The fault in the copy and the sign-off's mutated design of draw top115-s1
(``+signoff_mutant=107``) both fail the random run, and no other::

    ERROR 21445.347 ns, cycle 24123: no transfer for 3000 cycles: 79 of 127
      activation, 79 of 127 weight, 512 of 1024 result transfers

Overflow mutants
----------------

Mutants 26 and 27 are of the same kind as mutant 18 of the first round.
Mutant 26 saturates a sum that does not wrap, and misses a wrap, only while
the accumulator lies at or below -2^30. That takes 65,536 products of
-2^14 in one pass, the region that the 136,000-cycle stream of the first
round reached in its second pass. Mutant 27 changes the saturation limit,
which is used only on a true overflow, at least 131,072 products of 2^14
in one pass. Both passed all eight runs, mutant 26 by hand in every element
and both on the sign-off's mutated designs. They stay with the long stream,
which was not run again and is not in the bench.

Mutants that no port shows
--------------------------

Probes were added to the copy of the RTL and the eight runs repeated,
without a fault for the first three and with the fault for mutant 3.
Counts are summed over the eight runs.

=======  ==============================================================  ==================================
Mutant   Probe                                                           Count
=======  ==============================================================  ==================================
95       ``coefficient_next`` unlike ``coefficient`` while a transfer    0 of 52,465 transfers
         that is not its pair's first is in the product stage
97       ``cmd_rdata`` unlike ``returned_rdata`` while the compute       0 (the 36 seen all fell in the
         side's acknowledge is 1                                         power-up state and reset)
101      ``next_col`` not 0 at a stream start                            0 of 65 starts
3        an element with a valid tag or a copy pending at the first     every element after each reset in
         edge after its reset, with the fault                            the resets run (2,048 of 2,048)
=======  ==============================================================  ==================================

Mutant 95 loads gamma and beta at every transfer instead of only at a
pair's first. The pair's gamma and beta are read with its first word and
reach ``coefficient_next`` at the edge at which that word's first transfer
enters the product stage. Words are read at least four cycles apart and the
four transfers of a word follow each other without a gap, so the last
transfer of the previous pair has left the stage by then, and every extra
load takes the value already held.

Mutant 97 copies ``cmd_rdata`` into ``returned_rdata`` in every cycle.
``cmd_rdata`` changes only when a command completes, a command starts only
while the acknowledge is 0, and the acknowledge rises with the load of
``returned_rdata``. While the register side can sample the data, both
registers therefore hold the same value. This includes a compute reset
between the completion and reg_ack, which clears neither register.

Mutant 101 keeps ``next_col`` across a start. Every stream drains whole row
blocks, a stop included, so ``next_col`` has wrapped to 0 when the last
column block of the stream drains, and a compute reset clears it.

Mutant 3 keeps the step gate shut in reset, so the valid bits, which reset
only through that gate, keep their values through the reset. The probe shows
that stale valid lanes are left in every element. They are of the kind that
mutants 24, 29, 103 and 108 of the first round leave: they lie ahead of the
next stream's first lane, whose first tag replaces the accumulator, and a
copy that they cause is overwritten by the pass's own copy before its column
pair drains. The resets, handshake and power-up runs reset in mid-stream and
from a random state with the fault in every element, and their results are
correct.

Bench time
----------

Seconds per run as the sign-off's bench check measured them (``signoff
run --only design,bench``; before on a4dfebc with a load average of about
10, after on this change with about 15):

===========================  ==============  ==========  ==========
Run                          simulated (us)  before (s)  after (s)
===========================  ==============  ==========  ==========
registers                              13         2.164       2.580
random                             14 / 23        2.281       4.688
w64                                    20         5.015       5.881
depth                                  14         2.393       3.035
resets                                 10         1.743       1.939
power_up                                4         0.577       0.863
handshake                              23         3.825       3.884
workload                               38         8.059       9.332
total                                            26.057      32.202
===========================  ==============  ==========  ==========

Only the random run grew in simulated time, by about 9 us for the five
stop streams. The other runs took 2 to 50 % longer at the higher load with
the same simulated time, so the change itself costs about 2 s. The
resets run's last stream is longer but ends within the same 10 us.

Not checked
-----------

The sign-off's mutants check was not run, so other draws are not known.
The overflow stream was not run for mutants 26 and 27. Mutant 27 was not
made by hand. Mutant 3 was run on the bench's resets, not on the dedicated
reset sweep of the first round. The stop test depends on the nominal clock
periods for its leads, and a change of period would need the leads found
again with a probe. The gate-level runs of the bench and the sign-off's coverage check were
not run. ``make test`` passes, the tile's runs included.
