Mutants 1: survivors at the top
===============================

The sign-off run top-s0 on the frozen RTL passed its mutants check at
``gemm_top`` with the default seed, but close to both bars::

    pass all      86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 1 set aside)
    pass control  90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

Six mutants survived. One is now caught by a new test, one needs a stream
too long for the bench's time budget, and four change nothing that the ports
can show.

=======  =======  ======================================================  ==========================
Mutant   Draw     Place and change                                        Outcome
=======  =======  ======================================================  ==========================
10       all      ``u_clk_reset_sync``: the bypass select's B1 pin        caught by the resets run
                  (scan_mode_n) stuck at 1
18       all      an element's overflow: ``previous[31]`` stuck at 1 in   caught only by a stream of
                  ``previous[31] ^ total[31]``                            136,000 cycles, not kept
24       all      an element's ``copy_pending`` loses its reset           no port shows it
29       all      an element's ``mtag[TAG_VALID]`` stuck at 1             no port shows it
103      control  the sequencer's ``tag_line[7]`` valid bit loses its     no port shows it
                  reset
108      control  an element's ``mtag[TAG_VALID]`` stuck at 1 in the      no port shows it
                  ``copy_pending`` term
=======  =======  ======================================================  ==========================

Scan-mode resets
----------------

With scan_mode_n stuck at 1 the select gives ``rst_in_n | timed_n``. This is
the same as the good select while scan_mode is 0, and no run had set
scan_mode. In scan_mode the reset then still passes the synchronizer on its
way in, and takes effect at the third edge of clk instead of the first.

The resets run now begins in scan_mode. It resets the compute domain and
checks that act_ready, wgt_ready and res_valid are 0 from the first edge of
clk after rst_n falls, that the ports are ready again at the first edge
after it rises, and that K and BLOCKS read their reset values. It then holds
a read request with reg_ack at 1, resets the register domain, checks that
reg_ack is 0 from the first edge of reg_clk, and reads back K, which the
register reset must not change. Every run also checks now that the compute
domain's outputs are still 0 at the first four edges of clk after rst_n
rises, and that reg_ack does not rise before the ninth edge of reg_clk after
reg_rst_n rises. The synchronizer's release takes those edges in functional
operation, and a select that passed the raw pin there would end the reset
early.

Faults of the same kind in either synchronizer were made by hand in a copy
of the RTL, and the sign-off's own mutated design was run with
``+signoff_mutant=10`` and the new bench:

==================================  =============  ==============================================================
Fault                               Failing runs   First message
==================================  =============  ==============================================================
10, sign-off's mutated design       resets         act_ready 1, wgt_ready 1, res_valid 0 at edge 1 of clk after
                                                   rst_n fell in scan_mode
clk side, B1 (scan_mode_n) at 1     resets         the same
clk side, A2 (rst_in_n) at 1        resets         the same
reg side, B1 (scan_mode_n) at 1     resets         reg_ack is 1 at edge 1 of reg_clk after reg_rst_n fell in
                                                   scan_mode
clk side, A1 (scan_mode) at 1       all eight      act_ready is not 0 at edge 1 of clk after rst_n rose
reg side, A1 (scan_mode) at 1       all eight      reg_ack rose at edge 6 of reg_clk after reg_rst_n rose
==================================  =============  ==============================================================

The two faults on A1 passed all eight runs of the bench without the release
checks. With no fault, all eight runs pass.

Accumulator overflow
--------------------

Mutant 18 differs from the design only when the accumulator lies between
2^30 and 2^31 - 1 and the next sum does not wrap. The design then saturates
to 2^31 - 1. A product is at most 2^14, so an element needs 65,536 products
of one pass to get there, and a row block has at least two passes. No run
comes near, because the longest pass in the bench is K = 256.

A test written for this investigation ran one row block of W = 64 with
K = 66,654. Every element accumulates -128 x -128 in pass 0 and -128 x 127
in pass 1, for all but the last 600 products, which are random. Every
element of the array thus enters the region near 2^31 in pass 0 and the one
near -2^31 in pass 1. With SHIFT = 16 the mutant's value saturates to 32,767
among values near 16,384, and the row's results change. It caught mutant 18,
both made by hand in one element and on the sign-off's mutated design::

    ERROR 121322.719 ns, cycle 136471: result 15 (block 0, column block 0, pair 0, row 0)
      is 8108, expected 8408; x = 16511, 16512, mean_q9 33064, m1 32633, e 23, ...

The stream takes 136,000 cycles of clk. The run alone took 33.5 s in the
bench build and 40.2 s in the sign-off's mutant build, against 40 s for all
runs together, so it is not in the bench. The same holds for every fault of
the overflow detect and the saturation limit, which need the same region or
a real overflow (131,072 products a pass). Such mutants are left to the
bars at the top. The tile's own bench drives both saturations in its
saturate run, in 2.3 s, because a tile alone simulates far faster, so the
tile's mutants check reaches this logic. The top's coverage shows the same
gap: its only uncovered lines are the saturation branch of
``gemm_element.sv`` (lines 157 and 158), before and after this change.

Mutants that no port shows
--------------------------

Inside a stream a lane with the valid tag at 0 never carries a first or a
last tag. The sequencer builds all three from ``in_main``, and a bubble in
the operands withholds the step, so that no lane enters the array. Lanes
with a stale first or last tag and valid at 0 exist only after a compute
reset, which clears the valid bits but not the other tags. Those lanes enter
each row ahead of the first lane of the next stream. An element's first
pass after the reset then begins with a first tag, which replaces the
accumulator, and ends with a copy, which overwrites the drain register
before that column pair is drained for the first time. Mutants 29 and 108
let such a stale lane clear the accumulator or copy it into the drain
register. Mutant 103 lets stale lanes of ``tag_line`` add products as well.
None of that survives to a result.

Mutant 24 keeps ``copy_pending`` through reset. The step clock gate is open
in reset and the valid bits behind it clear at the first edge, so
``copy_pending`` loads 0 at the second edge anyway. The tile's registered
reset lasts at least two cycles in functional operation, because the
synchronizer's release takes two edges. Only a one-cycle rst_n pulse in
scan_mode leaves the flag set, and it then causes a spurious copy at the
next stream's first step, which the real copy overwrites.

A second test written for this investigation ran 20 streams of K = 24 and
reset each one at a different step after the end of its second pass, with
a reset of 16 cycles or a one-cycle rst_n pulse in scan_mode in turn, and
checked the stream that followed. With the faults of mutants 24, 29 and 108
in every element and that of 103 in every row of the tag line, it passed in
two seeds, one of them from a random power-up state. A probe in the copy
with mutant 24 counted 618 element-edges with a copy pending in reset and
208 elements still pending after a one-cycle reset, so the fault was
excited. The sign-off's mutated design with ``+signoff_mutant`` 24, 29, 103
and 108 passed that test and the bench's eight runs as well (a build made
before the reg_ack release check was added, which concerns none of them). These four are
redundant logic for the ports, which only a change to the frozen RTL could
remove.

Bench time
----------

Seconds per run as the sign-off's bench check measured them (load average
about 13 before, 10 after):

===========================  ==========  ==========  ==========
Run                          clk cycles  before (s)  after (s)
===========================  ==========  ==========  ==========
registers                        14,909       2.004       2.164
random                           16,241       2.605       2.281
w64                              22,364       4.895       5.015
depth                            15,953       2.655       2.393
resets                   11,800 / 11,282      1.863       1.743
power_up                          4,317       0.632       0.577
handshake                        25,424       3.760       3.825
workload                         42,310       8.058       8.059
total                                        25.485      26.027
===========================  ==========  ==========  ==========

The scan-mode part adds about 300 cycles. ``make test`` passes, the tile's
runs included, and the sign-off's coverage check gives 99.79% of lines and
99.52% of branches, as before. The resets run has fewer cycles
than before because its streams are drawn after the new part, so its random
gaps fall differently. No run was shortened.

Not checked
-----------

The sign-off's mutants check was not run again, so the new draw of other
seeds is not known. The saturation and pending tests are not kept in the
bench. Mutant 18 and the other overflow mutants of the 512 elements stay
uncaught by the bench, and so do the four redundant ones. The gate-level
runs of the bench were not made.
