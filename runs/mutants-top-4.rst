Mutants 4: arithmetic that the layer norm hid
=============================================

Two survivors of the top's mutants check, in the draws of seeds 5 and 3
(mut-s5 and mut-s3), change the arithmetic of the datapath by a small
amount. Each passed all eight runs of the bench, and both are now caught by
the depth run.

=======  ==========  ======================================================  =====================
Mutant   Draw        Place and change                                        Outcome
=======  ==========  ======================================================  =====================
24       mut-s5 all  ``u_tile_0_1.g_row[2].g_col[7]``: ``times_two[1]``       caught by the depth run
                     inverted in bit 1 of digit 1's magnitude
8        mut-s3 all  ``u_rsqrt.seed_square``: bit 13 of ``table_value *``     caught by the depth run
                     ``table_value`` stuck at 1
=======  ==========  ======================================================  =====================

Wrong products in one element
-----------------------------

Mutant 24 changes bit 1 of the Booth row of digit 1 whenever ``a[0]`` is 1,
so the product of that one element is 8 too high or too low. A model of the
element's Booth rows and compressor tree gives a wrong product for 24,576 of
the 65,536 operand pairs. Over a pass, the element's accumulator moves away
from the true value by a random walk of some tens. The runs requantize with
a SHIFT of up to 31 and normalize each row over 64 to 512 values with random
gamma, so that a change of that size in one value moves its result only
when the result lies close to a rounding edge. No run had such a result.

The depth run now ends with a stream in which every result resolves a
change of one in its own accumulator. Its operands are built from chosen
values rather than drawn:

* Each pass begins with 32 steps in which row r alone has an activation, 16
  at step r and 1 at step 16 + r. The weights of those steps set every
  accumulator of the pass exactly.
* 72 triples of full-range products follow (K = 248). A triple is one
  activation on three weights, or one weight on three activations, that sum
  to 0, so that every element multiplies varied operands and its
  accumulator still ends at the chosen value. Pairs such as a x w and
  a x -w were not used, because the errors of mutant 24 cancel in 84 % of
  them.
* SHIFT is 0, and every row holds the same 64 values, at most 17 from a
  mean of its own and in an order of its own. Every row then has an rstd
  near 1/10, and gamma 16.0 gives a slope of about 1.6 results per unit of
  x.

The stream has two row blocks of W = 64, so that every element gives four
values. Before the stream starts, the bench computes with the model, for
each of the 2,048 results, the result with its x one higher and one lower
(with the row's sum and sum of squares changed to match), and fails if
either is unchanged.

Reciprocal square root one LSB off
----------------------------------

Mutant 8 raises the seed square by 8,192 for the 28 table entries whose
square has bit 13 at 0. That raises t by mq / 2^17, between 0.125 and 0.5,
so t, and with it m1, change only for some mantissas. A calculation with
the steps of the interface specification (section Statistics) over every
mantissa from 16,384 to 65,535 gives a different m1 for 5,387 of the
49,152, always one LSB low, at table indices 16, 18 to 20, 22, 24, 25, 28
to 35, 37 to 39, 41, 46 to 48, 50, 53, 55, 60, 62 and 63. A relative change
of 3e-5 to 6e-5 in rstd moves z by less than one unit for values within
about four standard deviations of the mean, so a result changes only when a
large normalized value lies on a rounding edge.

The model fixes every step of the pipeline, so such a test can be built
exactly, and it is small. A second new stream in the depth run has four row
blocks of W = 64 with K = 32, SHIFT 0 and EPS 0. Each of its 64 rows holds
one outlier D of 16 to 32 above values that are 0, 1 or -1 from a base. Then
64 x sumsq - sum^2 is exactly the mantissa mq, with e = 10, and the
outlier's z is about 32,000. The mantissa of each row is chosen by rule:

* 48 rows, one for each table index, take the mantissa at which
  mq x y0^2 / 2^30 lies nearest below its next integer, among those where a
  step of one in t also moves m1 and a change of one in m1 moves the
  outlier's z. An rstd one LSB low changes them.
* 16 rows, at every third index, take the mantissa nearest above the last
  integer, for an rstd one LSB high.

Each row's outlier lies in a column of its own. Gamma is 16.0 in every
column and the outlier's beta, between -2.0 and 0, puts its y exactly on a
tie of the output rounding, at an odd level for the 48 rows and an even one
for the 16, with results from 118 to 126. The bench checks with the model
that m1 one LSB off changes each of the 64 outlier results. The chosen
mantissas include one at each of the 28 indices that mutant 8 changes, and
m1 changes at each of them. The accumulator stream uses the same gamma and
beta, which saves 64 register writes.

Results on the mutated designs
------------------------------

The sign-off's mutated designs of both draws were built with the new bench,
as its mutants check builds them, and the eight runs were made with the
sign-off's own arguments::

    mut-s5, +signoff_mutant=24, depth run:
    ERROR 17197.705 ns, cycle 19345: result 13 (block 0, column block 0, pair 0, row 2)
      is 01f6, expected fff2; x = -392, -390, mean_q9 -199752, m1 30591, e 10, ...
    mut-s3, +signoff_mutant=8, depth run:
    ERROR 17199.483 ns, cycle 19347: result 15 (block 0, column block 0, pair 0, row 0)
      is f879, expected f87a; x = -1218, -1234, mean_q9 -631432, m1 32605, e 10, ...

The other seven runs pass with each mutant, and all eight pass on both
builds with no mutant on. Mutant 8 gives 28 errors, one for each outlier row
at an index that it changes. Mutant 24 is seen first in the rstd stream,
which runs first: its element sits in a row whose values lie within one of
a base, and a wrong product of 8 moves that row's statistics. The run
reaches its limit of 60 errors before the accumulator stream, which was
therefore tried alone on the faults below.

Faults made by hand
-------------------

A copy of the RTL outside the repository selects a fault in one element by
its instance path, and a copy of the bench runs one of the new streams
alone, with its error limits raised so that every wrong result is reported.
The accumulator stream alone writes gamma 16.0 and beta 0. Each fault was
placed in each of the 512 elements in turn:

* A, the change of mutant 24.
* B, bit 0 of digit 0's Booth row stuck at 1, a product one too high
  wherever that bit is 0.

=====  ====  ===============  ==================================
Fault  Seed  Elements caught  Own result wrong in 4, 3, 2, 1 of
                              the element's four values
=====  ====  ===============  ==================================
A      13    512 of 512       495, 14, 3, 0
A      29    512 of 512       494, 16, 1, 1
B      13    512 of 512       512, 0, 0, 0
=====  ====  ===============  ==================================

Every element's own result was wrong in at least one value, and no result
of another row changed. A value is missed where the errors of a pass sum to
0, as happens for fault A in about one value in 100.

The same copy set each of the 30 bits of the seed square stuck at 0 and
at 1, with the rstd stream alone (seed 13). Two of the 60 faults change no
m1. Of the other 58, 42 give wrong results and 13 stop the run on the
statistics unit's assertion on the mantissa range. Three pass: bits 0, 2
and 3 stuck at 0, each of which raises m1 by one LSB for one mantissa only.

Both checks that the bench makes on its own set-up were seen to fail on a
bad one in the copy of the bench: gamma 1.0 in one column gives ``bench: 54
changes of one in x do not move their result``, and a beta one higher in one
outlier column gives ``bench: 1 of 64 rows do not show an m1 one LSB off``.
Without such a change both streams passed with bench seeds 1 to 24.

Sign-off mutants check
----------------------

The sign-off's mutants check was run once for each draw with this bench
(``--only mutants``, seeds 5 and 3). Both mutants are now caught by the
depth run::

    seed 5  pass all      96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
            pass control  90 % (at least 70), 18 of 20 caught (2 others proved equivalent)
    seed 3  pass all      90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
            pass control  85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

====  =================  =================  ======================================
Seed  All, before        All, after         Survivors left
====  =================  =================  ======================================
5     28 of 30 (93.3 %)  29 of 30 (96.7 %)  26 (overflow), control 93 and 99
3     26 of 30 (86.7 %)  27 of 30 (90.0 %)  2, 19 (overflow), 28, control 91, 95
                                            and 99
====  =================  =================  ======================================

The control draws are unchanged at 18 and 17 of 20. The other survivors
were not analysed here. Mutants 19 and 26 are overflow mutants of the kind
that needs the long stream of the first round (mutants 1).

Bench time
----------

Seconds per run, from builds made as the sign-off's mutants check makes
them, on the mutated design of mut-s5 with no mutant on: before with the
sign-off's own build of the bench before this change, after with this
change. Each run was made three times in turn, one run at a time with a
load average of about 8.5, and the table gives the shortest.

==========================  ==============  ==========  ==========
Run                         simulated (us)  before (s)  after (s)
==========================  ==============  ==========  ==========
registers                              13        1.995       2.125
random                                 23        3.729       3.963
w64                                    20        6.031       6.443
depth                             14 / 21        2.390       3.697
resets                                 10        2.049       1.990
power_up                                4        0.572       0.569
handshake                              23        3.890       4.175
workload                               38       11.351      11.610
total                                           32.007      34.572
==========================  ==============  ==========  ==========

Only the depth run grew, by 7 us of simulated time and about 1.3 s. The
other runs simulate the same time as before, and their differences are
those of the load. ``make test`` passes, the tile's runs included.

Not checked
-----------

The accumulator stream catches a wrong product only where the errors of a
pass do not cancel. Two kinds of fault were swept by hand, not every fault
of the multiplier. The bench checks changes of one in each x, and larger
changes are taken to move the result further. The rstd stream checks an
rstd one LSB high at 16 of the 48 table indices only, and only faults of
the seed square were made by hand. Other draws than the two above, the
gate-level runs and the sign-off's coverage check were not run.
