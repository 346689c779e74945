Mutants 3: survivors of the draws of seeds 3 and 4 at the top
==============================================================

Two further draws of the top's mutants check, with seeds 3 and 4, ran on
the bench of commit e89f37f. Seed 3 passed close to its bars, and seed 4
left one survivor::

    seed 3  all      86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
            control  85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
    seed 4  all      100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 1 set aside)
            control  95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

This record covers three of the eight survivors. Two are now caught, and
one changes nothing that the ports can show. Survivors 8, 19, 28, 91 and 99
of seed 3 are not covered here.

=======  ====  ========  =====================================================  ==========================
Mutant   Seed  Kind      Place and change                                       Outcome
=======  ====  ========  =====================================================  ==========================
95       3     control   ``u_buffer.write_block`` loads in every cycle          caught by the workload run
                         (``word_done`` stuck at 1 as its load condition)
92       4     control   ``k_first`` inverted in the sequencer's                caught by the random run
                         ``block_first``
2        3     all       bit 1 of the drain select's ``valid_q`` resets to 1    no port shows it
=======  ====  ========  =====================================================  ==========================

The sign-off's own mutated designs of both draws were built with the new
bench, as its mutants check builds them, and every run was made with the
sign-off's run arguments. With no mutant switched on, all eight runs pass
on both builds. Probes were placed in a copy of the RTL outside the
repository, where each fault can be switched on by a plusarg.

Filled flag of a delayed last word
----------------------------------

The buffer's ``write_block`` names the column block of the word waiting
to be written, and the filled flag of that column block is set one cycle
after its last word is written. Mutant 95 loads ``write_block`` from the
value stream in every cycle instead of with each word. A write is issued
in the cycle after its word is complete, unless the reader uses the same
SRAM in that cycle, which delays the write by one cycle. Only the last
word of a column block matters, and only if it is delayed until the next
column block's first value has arrived. The flag then goes to the
next column block. The drain checks the flag before every pair, so it
stops in the column block that it has just begun, the array stops two
passes later, and the statistics of that row block never complete.

Both sides use one SRAM only when row block b + 2 drains into column
block c of a buffer while the reader is on column block c + 4, c + 8 or
c + 12 of row block b in the same buffer. That needs W = 256 or 512 and
three row blocks or more. A new stream cannot meet the previous one in a
buffer, because a start is ignored until STATUS.busy falls with the last
result (the interface specification, section Registers). The stall stream
of the workload run (W = 256, K = 256, three row blocks, res_ready low
for 1,000 cycles in column block 3 of row block 0) came close. A probe
showed that the drain ran its column blocks back to back, but the reader
had left the SRAM 19 cycles before the last word of each of column blocks
0 to 3 of row block 2 was written. No last word was delayed in any of the
eight runs (222 last words).

The stall is now 1,150 cycles long, which places the reader in the middle
of column block c + 4 as column block c of row block 2 ends. Words are
read and written every four cycles. After a stall that fills the result
queue, the reads resume at a phase set by the result count, so each
further stall of 17 cycles moves them one cycle against the writes. Three
such stalls, at the starts of column blocks 5 to 7, try all four phases
over column blocks 0 to 3, whatever phase the long stall left. With long
stalls of nine lengths from 1,080 to 1,227 cycles, the probe saw exactly
one delayed last word each time, with the next column block already
draining, on column block 0, 1, 2 or 3 according to the length. The
sign-off's mutated design of seed 3 with mutant 95 fails the workload
run and no other::

    ERROR 18907.252 ns, cycle 21268: no transfer for 3000 cycles: 5128 of 6175
      activation, 5128 of 6175 weight, 4096 of 6144 result transfers

The stream still meets the SRAM conflict of the design review's case R2,
though the review's table names a stall of 1,000 cycles.

Stop with both queues empty
---------------------------

A stop keeps the row blocks that have begun, and a row block has begun
once either port has accepted one of its transfers (the interface
specification, section Registers). The sequencer ends the stream before
the current row block only when the step being decided is that block's
first step and both queues are empty, with no transfer arriving. Mutant
92 tests for a step after the first one instead. It drops a row block of
which transfers were accepted, and keeps one of which none was. The nine
stops of the earlier runs all took effect with a transfer queued, and a
probe saw the good and the mutated test agree in each.

The random run now ends with two streams of three row blocks, W = 64 and
K = 24. In each, both feeders hold back the same transfer of row block 1
until STEPS shows that the array has used every accepted transfer, a stop
is written, and the feeders stay idle for 100 more cycles. Because both
queues stay empty for the whole pause, the stop's exact cycle does not
matter. The first stream pauses after five transfers of row block 1 and
must keep it. The second pauses at its first transfer and must end after
row block 0. The probe saw both stops meet the fault's condition. The
sign-off's mutated design of seed 4 with mutant 92 fails the random run
and no other::

    ERROR 26487.755 ns, cycle 29795: no transfer for 3000 cycles: 84 of 127
      activation, 84 of 127 weight, 512 of 1024 result transfers
    ERROR 27069.161 ns, cycle 30449: act_ready is 1 after the last transfer of the stream

With the first stream left out, in the probe copy with the fault, the
second stream fails alone with the second message.

Drain select valid after reset
------------------------------

The drain select's valid pipeline holds a 1 in reset with mutant 2, so a
single value leaves the drain select a few cycles after every compute
reset. Its tags are those of the reset drain schedule: row 15, block end
and stream end 0, and the pair, column block and buffer of the last pair
drained before the reset. Where it goes:

* In the buffer, row 15 never completes a word, so nothing is written and
  the pending write and filled flags do not change. The value enters the
  word assembly, whose three entries are replaced by rows 15, 14 and 13 of
  the next stream's first pair before its first word is written.
* In the statistics, the value turns the row-sum ring once. The first pair
  of every row block adds all 16 rows to zero, which refills the whole
  ring before any later pair reads it.
* With the tags of the last pair of column block 15 (WIDTH resets to 512)
  the value also finishes row 15 of the stale buffer's set, and its mean,
  m1 and e are written. Its block end tag is 0, so the set is not made
  ready. Every row block that uses the set finishes its own row 15 before
  its row 0 makes the set ready, and the reciprocal square root keeps
  order, so these entries are written again before the normalize can read
  them.
* A new stream's first value reaches the drain select only after a start
  through the register port and at least 24 steps, long after the value.

A probe in the copy marked the value and every sum, buffer word and
statistics entry that it reaches. The eight runs of the new bench, with
the fault:

========================================  =========
Probe                                     Count
========================================  =========
values left by a reset                    110
of them finishing a row                   107
buffer words written, with the value      14,637, 0
statistics reads, of marked entries       57,503, 0
========================================  =========

A sweep made for this investigation reset 15 streams of W = 64 at result
counts from 0 to 980, and one after a stream of W = 512, each followed by
a stream that ran to its end. With the fault it left 17 values, three of
them finishing a row, and none reached a word or a statistics read. The
sweep passed with and without the fault. The sign-off's mutated design of
seed 3 with mutant 2 passes all eight runs.

In the build that ``make test`` makes, the same fault trips the
statistics' ``ring_order`` assertion at the spurious value in the power_up
and resets runs, which then fail. The sign-off builds its mutants without
assertions, so its check does not see this.

Draws after the change
----------------------

Both draws were repeated with the new bench (``signoff run --only mutants``
with seeds 3 and 4)::

    seed 3  all      90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
            control  90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
    seed 4  all      100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 1 set aside)
            control  100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

Seed 3 now catches mutant 8 (bit 13 of the reciprocal square root's seed
square stuck at 1) in the workload run as well. No test was aimed at it.
The longer stall moves the random values of the streams that follow, so
that catch may not last. Its survivors are 2, 19, 28, 91 and 99.

Bench time
----------

Seconds per run as the simulator reported them, with the bench of
e89f37f and the new bench run side by side on a loaded machine (load
average 8 to 9). This is about twice the time on an idle machine:

===========================  ==============  ==========  ==========
Run                          simulated (us)  before (s)  after (s)
===========================  ==============  ==========  ==========
registers                              13         4.580       4.573
random                             23 / 26        8.252       9.507
w64                                    20         8.231       8.066
depth                                  14         5.079       5.036
resets                                 10         3.988       3.907
power_up                                4         1.349       1.322
handshake                              23         8.032       7.435
workload                               38        15.766      15.530
total                                            55.277      55.376
===========================  ==============  ==========  ==========

Only the random run grew in simulated time, by about 3 us for the two
stop streams, an estimated 0.6 s on an idle machine. The workload
run's stall stream ends at the same cycle as before, because the gamma
and beta writes made during it take longer. ``make test`` passes, the
tile's runs included.

Not checked
-----------

Survivors 8, 19, 28, 91 and 99 of seed 3 were not analysed. No draw other
than seeds 3 and 4 was run. The evidence for mutant 2 rests on the probe
and the argument above. No run left a value with the tags of a row
block's first pair, for which only the argument applies. The phase
stepping of the stall stream depends on the result queue's depth and on
the nominal clock, and was checked only at the nominal clock. The bench's
gate-level runs and the sign-off's coverage check were not run.
