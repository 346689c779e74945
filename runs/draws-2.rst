Draws 2: the sixth draw at the top and the survivors answered
=============================================================

The build machine was replaced before this round, so ``make all-views``
rebuilt both levels from commit e89f37f into an empty build folder. The
tile's DEF (md5 11f26053...) and the top's (b35fb117...) are byte for byte
those of runs 008 and 115. The tile's whole sign-off at the default seed
(build/signoff/gemm_tile) gave SIGNOFF PASS with 28 checks passed, and its
own checks passed (clock tree 149.84 to 189.66 ps at SS, skew 39.83 ps).

Draw at seed 6
--------------

``signoff run signoff/gemm_top.toml --seed 6`` (build/so/top115-s6) ran on
the layout of run 115 with the bench of commit e89f37f. Every check passed
but two, and both failures come from the order of the runs on the new
machine, not from the layout::

    FAIL  levels       fail gemm_tile: no run of its own has judged this GDS
    FAIL  record       fail power_mw: 82.978, recorded as 337.55 (within 6.75)

The draw was started about five minutes before the tile's own sign-off run,
so no report of the tile's run existed when it read one. The top's power
then left out the 16 tiles (16 x 15.9 mW = 254.4 mW, the whole difference).
Once the tile's run had finished, ``--seed 6 --only levels,power``
(build/so/top115-s6-power) passed both checks and gave 337.55 mW, the
recorded figure. The check lines of both runs are in
runs/excerpts/gemm_top-draw-s6.txt.

The deck ran on 269 of the 1,344 windows, with 0 judged markers (186,263
markers in 15 rules that stock blocks also break, not judged). Added to the
five draws of runs/draws-1.rst, the six draws cover at least 664 distinct
windows, 49% of the die (scripts/drc_windows.py, started from the earlier
count; runs/excerpts/gemm_top-drc-windows.txt lists the 680 windows not
checked). The release run's own draw is not counted.

Survivors and the new tests
---------------------------

The draws at seeds 3 to 6 left thirteen survivors that runs/draws-1.rst
had not analyzed or that were new. Each was answered in a run record of its
own, with the sign-off's mutated design of its draw built with the new
bench and run with each mutant's ``+signoff_mutant`` number:

=======  ======  ==================================================  =============================
Draw     Mutant  Change                                              Outcome
=======  ======  ==================================================  =============================
seed 3   2       the drain select's valid pipeline resets one bit    no port shows it (mutants-top-3)
                 to 1
seed 3   8       bit 13 of the rsqrt seed's square stuck at 1        caught by the depth run
                                                                     (mutants-top-4)
seed 3   91      an element copies without a step                    no port shows it (mutants-top-5)
seed 3   95      the buffer's ``write_block`` loads every cycle      caught by the workload run
                                                                     (mutants-top-3)
seed 3   99      the normalize's ``sram_slot`` loads every cycle     no port shows it (mutants-top-5)
seed 4   92      ``k_first`` inverted in the sequencer's             caught by the random run
                 ``block_first``                                     (mutants-top-3)
seed 5   24      one element's Booth digit gives a wrong product     caught by the depth run
                                                                     (mutants-top-4)
seed 5   93      ``wgt_accept_two`` stuck at 0                       caught by the w64 and workload
                                                                     runs (mutants-top-5)
seed 6   5       ``wgt_none`` never true                             caught by the random run
                                                                     (mutants-top-6)
seed 6   15      the register reset's second timed flop clocked on   caught by the resets run
                 the falling edge                                    (mutants-top-6)
seed 6   94      ``wgt_two_push`` stuck at 1                         caught by the random run
                                                                     (mutants-top-6)
seed 6   109     an element's valid tag stuck at 1 in its clear      no port shows it (mutants-top-6)
                 term
=======  ======  ==================================================  =============================

Mutant 28 of seed 3 (an element's valid tag stuck at 1) and mutant 99 of
seed 5 (an element's step gate without its reset term) are of the kinds of
mutants 29 and 3, answered in runs/mutants-top-1.rst and
runs/mutants-top-2.rst.

The tests added are: full-rate checks of both operand ports on the steady
streams (mutants-top-5); a longer result stall with three short stalls that
step the buffer's reads across its writes, and stops while both feeders
pause inside and at the start of a row block (mutants-top-3); a stream whose
results resolve one unit of each accumulator and one whose outliers sit on
rounding ties for every rsqrt table index (mutants-top-4); and stops at a
row block's start and in its last steps with transfers held back, and the
exact edges at which each reset takes effect and ends (mutants-top-6).

Mutants checks on the final bench
---------------------------------

``signoff run signoff/gemm_top.toml --only mutants --seed N`` ran at seeds
0 to 6 on the bench of commit df20cde (build/so/mut-final-sN of that
checkout). Each passed its mutants check. Survivors of the 'all' draw
stand before the semicolon, those of the control draw after it:

======  ==========================  ==========================  ==============================
Seed    all (bar 85%)               control (bar 70%)           survivors
======  ==========================  ==========================  ==============================
0       27 of 30, 90%               18 of 20, 90%               18, 24, 29; 103, 108
1       28 of 30, 93.3%             20 of 20, 100%              3, 26
2       29 of 30, 96.7%             17 of 20, 85%               27; 95, 97, 101
3       27 of 30, 90%               18 of 20, 90%               2, 19, 28; 91, 99
4       30 of 30, 100%              20 of 20, 100%              none
5       29 of 30, 96.7%             19 of 20, 95%               26; 99
6       30 of 30, 100%              19 of 20, 95%               109
======  ==========================  ==========================  ==============================

The whole sign-off run of the final bench under the release bars
(build/signoff/gemm_top, default seed) drew the same mutants as seed 0 and left the same five survivors. Before the new
tests the same draws caught 26, 27, 29, 26, 30, 28 and 28 of
30 and 18, 19, 17, 17, 19, 18 and 18 of 20. Every survivor left is of a
kind answered in a run record: accumulator overflow (18, 19, 26, 27), which
needs about 136,000 cycles of one pass, beyond the bench's time, and is
caught by the tile's own bench; and mutants that change nothing the ports
show (2, 3, 24, 28, 29, 91, 95, 97, 99, 101, 103, 108, 109), by probes over
the bench's runs and by arguments. The probes cover the bench's runs, not
every schedule, and the sign-off's proofs did not decide them.

Bench time
----------

The eight runs took 42 s together in the sign-off's bench check of the
final bench, at a load of about 10, against 47 s for the old bench in the
draw at seed 6 at a similar load (the sign-off notes that over 40 s makes
the gate-level and mutant runs slow). Measured one at a time at a load of
about 8.5, the new tests add about 1.3 s to the depth run, 1.7 s and 0.6 s
to the random run and nothing to the others' simulated time.

What was not covered
--------------------

The overflow survivors stay with the tile's bench. The release run's own
DRC draw and the tile's draw on this machine were not added to the window
counts. The gate-level runs of the new tests were made only inside the
sign-off's gatesim check of the final run.
