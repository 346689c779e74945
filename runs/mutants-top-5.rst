Mutants 5: element copy, coefficient slot and weight tail
=========================================================

Three control mutants of the sign-off draws mut-s3 and mut-s5 at the top
survived the bench of commit e89f37f. One is now caught by a throughput check
in the w64 and workload runs, and two change nothing that the ports can show.

=======  ======  ==========================================================  ===============================
Mutant   Draw    Place and change                                            Outcome
=======  ======  ==========================================================  ===============================
91       mut-s3  ``u_tile_2_2.g_row[0].g_col[3]``: ``copy`` is               no port shows it
                 ``copy_pending`` alone (``step`` stuck at 1 in
                 ``step & copy_pending``)
99       mut-s3  ``u_normalize.sram_slot`` loads ``tag_pair[tag_read]``      no port shows it
                 in every cycle (``coefficient_read`` stuck at 1 as its
                 enable)
93       mut-s5  ``wgt_left >= 6'd2`` stuck at 0, so ``wgt_accept_two``      caught by the w64 and workload
                 is ``in_main``                                               runs
=======  ======  ==========================================================  ===============================

The sign-off's mutated designs of both draws were built with the new bench,
as its mutants check builds them, and run with the sign-off's arguments and
each run's plusargs. Without ``+signoff_mutant`` every run passes on both.
Probes and faults made by hand went into a copy of the RTL outside the
repository, built as ``make test`` builds the bench.

Weight queue in the trailing transfers
--------------------------------------

``wgt_accept_two`` tells the weight queue whether it may stay ready after a
push. Inside the main part of a stream it is 1. Once the last step of the
last row block has been decided (``in_main`` at 0), only the 31 trailing
transfers are still taken, and it is 1 while at least two of them are still
to be accepted. The mutant drops it to 0 there, so ``wgt_ready`` falls for a cycle
after every trailing transfer. No transfer is lost or taken in excess, and
the port still shuts after the last one, but the trailing weights arrive at
half rate and the array waits for them.

The interface specification (Throughput) has the array consume one transfer
per port in every cycle for K >= 256 with operands always valid and the sink
always ready. The design meets this through the trailing transfers. The
bench printed the rate (``FIGURE macs_per_cycle``) but did not check it.
With the mutant the w64 run gives 508.49 instead of 510.18 and the workload
run 510.13 instead of 511.03, which is 29 cycles more for each stream.
STEPS does not change, STALLS grows by the cycles of waiting, and the
bench's check that STEPS and STALLS add up to the stream's cycles still
holds.

``test_steady`` now ends by checking that the P x K + 31 transfers of both
ports fill exactly P x K + 31 cycles from the first to the last. The
sign-off's mutated design of draw mut-s5 fails the w64 and workload runs
with ``+signoff_mutant=93``, and no other::

    ERROR 11145.370 ns, cycle 12537: the operand ports took 8735 transfers each in 8764 cycles, not in 8735
    ERROR 37613.370 ns, cycle 42310: the operand ports took 16415 transfers each in 16444 cycles, not in 16415

No draw so far holds a mutant of the twin line for the activation queue
(``act_accept_two``). The three draws hold only two mutants of lines 146 to
149: ``act_accept_one`` stuck at 0 (mut-s5, 108) and ``wgt_accept_one``
stuck at 1 in the weight queue's ``ready_if_idle`` (mut-s3, 5), both caught
by the power_up run. The fault ``act_left >= 6'd2`` at 0 was therefore
made by hand, and so was the weight fault of mutant 93. Both passed all
eight runs of the earlier bench and now fail the w64 and workload runs with
the same two lines.

Early copy in one element
-------------------------

Mutant 91 lets the element in array row 8 and column 19 (tile 2_2, tile row
0, tile column 3) copy its accumulator into its drain register at every edge
of clk while ``copy_pending`` is 1, not only at the next step. The flag is
set at the step that accumulates the pass's last lane, and ``acc`` changes
only at steps, so an early copy loads the value that the real copy loads
later. It can differ only where the drain register is needed in between,
either because its column pair shifts or because the pair still holds a
value of the previous pass that has not been drained.

Element (r, c) is copied at wave offset r + c, and its pair j = c / 2 is
begun at offset 2j. The sequencer holds the step of offset 2j until the
pair's previous drain has decided its sixteenth shift, and starts the pair's
next drain only once the step of offset 2j + 16 has been decided. This
element is copied at offset 27 and pending from the step of offset 26,
eight steps after the wave began pair 9, so in that window the pair neither
shifts nor holds an undrained value. Other waves are K >= 24 steps away and
do not change this. A stop leaves every wave to finish in the tail, and a
compute reset clears the flag at its first edge, after which every drain
register is copied before its pair drains. Only the row-0 element of an
even column (offset 2j) can be pending while its pair is busy, and this
mutant is not one of those.

The probe kept a second drain chain beside the array, driven by the
unmutated copy, and compared both at the south edge whenever the drain
select took a value:

==========================  ===============  ================  =====================  ===============
Fault in                    early copies     while the pair    sampled values that    failing runs
                                             shifts            differ
==========================  ===============  ================  =====================  ===============
row 8, column 19 (91)                   74                 0          0 of 57,025     none
row 0, column 18                       957               952          0 of 57,025     none
row 0, column 0                      3,942               713         35 of 57,025     registers,
                                                                                      random, depth,
                                                                                      w64
==========================  ===============  ================  =====================  ===============

Counts are summed over the eight runs. Row 0 of column 18, in the same pair
as the mutant, copies early almost only while the pair shifts, where it
replaces the zeros that follow the drained values and that the copy wave
overwrites before the pair drains again, and no sampled value changes. Row 0 of column 0 is also pending while pair
0 still waits for the previous pass's drain at short K or behind a slow
sink, and then overwrites an undrained value. The bench catches that fault,
for example in the depth run::

    ERROR 5990.082 ns, cycle 6738: result 207 (block 0, column block 0, pair 12, row 0) is 0615, expected 0616; ...

The runs covered the cases that could matter. Without a fault the probe
counted, over the eight runs, 16,427 steps held by a busy pair (7,849 of
them with two copy waves in flight and 1,360 with the drain waiting for the
buffers behind the sink), 1,544 steps held by empty queues, 1,147 steps
with two waves in flight, 9 stops and the resets of the resets, power_up
and handshake runs. The sign-off's mutated design of draw mut-s3 passes all
eight runs with ``+signoff_mutant=91``.

Coefficient slot
----------------

Mutant 99 loads ``sram_slot`` in every cycle instead of only with a
coefficient read. Its only reader is ``arriving_slot``, which follows it a
cycle later, and that is used only as the select of ``coefficient_next``
while ``coefficient_arriving`` is 1. ``coefficient_arriving`` is set two
cycles after a coefficient read and at no other time, because a gamma and
beta read or write sets ``sram_for_gb``, a write also sets ``sram_we``, and
a reset clears ``sram_ce``. In the cycle after a coefficient read both
designs hold the slot of that read, so the select is the same whenever it
is used. The gamma and beta accesses that share the memory (``gb_read_go``,
``gb_write_go``) wait for cycles without a coefficient read and never touch
the slot, and the register port reads its data through ``gb_column_held``.

The probe ran a copy of the mutated register beside the real one. Over the
eight runs ``sram_slot`` differed in 21,168 cycles, but none of the 3,498
coefficient arrivals saw a different slot. In the same runs the memory took
1,228 gamma and beta reads and 1,162 writes, 18 of them waiting for a
coefficient read and 57 in the cycle next to one. The sign-off's mutated
design of draw mut-s3 passes all eight runs with ``+signoff_mutant=99``.

Sign-off draw
-------------

The mutants check of the sign-off was run once more with seed 5 on this
change (``--only mutants``). It drew the same mutants as mut-s5, and mutant
93 is now caught by the w64 run::

    PASS  mutants      2 of 2 items passed, 1168 s
    all      93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
    control  95 % (at least 70), 19 of 20 caught (2 others proved equivalent)

Before, the control draw stood at 90 %, 18 of 20 caught. Three survivors
remain, none of them part of this work: 24 (all, an element's
``times_two[1]`` inverted in one partial product), 26 (all, an element's
overflow detect, which needs the long stream of mutants 1) and 99 (control,
an element's step gate without its reset term, of the kind of mutant 3 in
mutants 2).

Bench time
----------

The check runs once per steady stream, after it has ended, and adds no
simulated time. Seconds per run of the ``make test`` build, with the runs of
the builds before and after alternated twice at a load average of 8 to 11:

==========================  ==============  ==============  ==============
Run                         simulated (us)  before (s)      after (s)
==========================  ==============  ==============  ==============
registers                               13    5.87, 6.26      5.84, 5.14
random                                  23   10.95, 11.70    10.04, 10.02
w64                                     20   11.20, 10.95     8.88, 10.18
depth                                   14    6.09, 6.62      6.53, 6.53
resets                                  10    4.28, 5.12      5.68, 4.47
power_up                                 4    1.78, 1.75      1.71, 1.45
handshake                               23    9.16, 9.18     10.45, 10.16
workload                                38   20.35, 17.95    21.27, 21.03
total                                        69.68, 69.53    70.40, 68.98
==========================  ==============  ==============  ==============

At this load all eight runs take about 70 s together in this build, before
and after alike. The sign-off's bench check, which measures the runs against
the budget, was not run for this change. ``make test`` passes, the
tile's runs included.

Not checked
-----------

The probes cover the eight runs of the bench, not every schedule. The
argument for mutant 91 rests on the sequencer's hold of a pair's first copy
and on the start of its drain. The sequencer's assertion checks only the
first of these, for the shifting pair. Scan shift, in which every clock gate is open, was not simulated for
either unobservable mutant. The act_accept_two fault exists only by hand.
The gate-level runs of the bench and the sign-off's coverage check were not
run.
