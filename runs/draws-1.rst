Draws 1: further sign-off draws of both levels
==============================================

Each whole sign-off run draws its own sample of DRC windows and of mutants;
``--seed N`` draws another. The tile's layout of run 008 ran at seeds 0 to
6 (build/so/tile-sN), and the top's layout of run 115 at seeds 1 to 5
(build/so/top115-sN) and at the default seed in the release run
(runs/release-1.rst). The verdicts below are taken from each run's own
report by scripts/draw_table.py, and the windows from each run's DRC clips
by scripts/drc_windows.py, which places every clip on the die's grid.

gemm_tile
---------

=========== ====== ====== ====== ====== ====== ====== ======
check       seed 0 seed 1 seed 2 seed 3 seed 4 seed 5 seed 6
=========== ====== ====== ====== ====== ====== ====== ======
lock        pass   pass   pass   pass   pass   pass   pass
design      pass   pass   pass   pass   pass   pass   pass
bench       pass   pass   pass   pass   pass   pass   pass
coverage    pass   pass   pass   pass   pass   pass   pass
mutants     pass   pass   pass   pass   pass   pass   pass
gatesim     pass   pass   pass   pass   pass   pass   pass
size        pass   pass   pass   pass   pass   pass   pass
equiv       pass   pass   pass   pass   pass   pass   pass
rtl         pass   pass   pass   pass   pass   pass   pass
structure   pass   pass   pass   pass   pass   pass   pass
crossings   pass   pass   pass   pass   pass   pass   pass
frozen      n/a    n/a    n/a    n/a    n/a    n/a    n/a
placement   pass   pass   pass   pass   pass   pass   pass
macros      n/a    n/a    n/a    n/a    n/a    n/a    n/a
grid        pass   pass   pass   pass   pass   pass   pass
routing     pass   pass   pass   pass   pass   pass   pass
antenna     n/a    n/a    n/a    n/a    n/a    n/a    n/a
power       pass   pass   pass   pass   pass   pass   pass
ir          pass   pass   pass   pass   pass   pass   pass
drc         pass   pass   pass   pass   pass   pass   pass
lvs         pass   pass   pass   pass   pass   pass   pass
corners     pass   pass   pass   pass   pass   pass   pass
parasitics  pass   pass   pass   pass   pass   pass   pass
slack       pass   pass   pass   pass   pass   pass   pass
clocks      pass   pass   pass   pass   pass   pass   pass
electrical  pass   pass   pass   pass   pass   pass   pass
sdc         pass   pass   pass   pass   pass   pass   pass
constrained pass   pass   pass   pass   pass   pass   pass
exceptions  pass   pass   pass   pass   pass   pass   pass
rebuilt     n/a    n/a    n/a    n/a    n/a    n/a    n/a
levels      n/a    n/a    n/a    n/a    n/a    n/a    n/a
goals       pass   pass   pass   pass   pass   pass   pass
faults      n/a    n/a    n/a    n/a    n/a    n/a    n/a
record      pass   pass   pass   pass   pass   pass   pass
verdict     PASS   PASS   PASS   PASS   PASS   PASS   PASS
=========== ====== ====== ====== ====== ====== ====== ======

The deck ran on 36 of the tile's 64 windows in each draw. Seeds 0 to 4
together covered all 64, and seeds 5 and 6 drew none that were new. No
draw showed a judged DRC marker (13,061 to 13,321 markers in the rules that
stock cells also break, which are not judged), and every draw caught all
30 and all 20 of its mutants.

gemm_top
--------

=========== ====== ====== ====== ====== ======
check       seed 1 seed 2 seed 3 seed 4 seed 5
=========== ====== ====== ====== ====== ======
lock        pass   pass   pass   pass   pass
design      pass   pass   pass   pass   pass
bench       pass   pass   pass   pass   pass
coverage    pass   pass   pass   pass   pass
mutants     pass   pass   pass   pass   pass
gatesim     pass   pass   pass   pass   pass
size        pass   pass   pass   pass   pass
equiv       pass   pass   pass   pass   pass
rtl         pass   pass   pass   pass   pass
structure   pass   pass   pass   pass   pass
crossings   pass   pass   pass   pass   pass
frozen      n/a    n/a    n/a    n/a    n/a
placement   pass   pass   pass   pass   pass
macros      pass   pass   pass   pass   pass
grid        pass   pass   pass   pass   pass
routing     pass   pass   pass   pass   pass
antenna     n/a    n/a    n/a    n/a    n/a
power       pass   pass   pass   pass   pass
ir          pass   pass   pass   pass   pass
drc         pass   pass   pass   pass   pass
lvs         pass   pass   pass   pass   pass
corners     pass   pass   pass   pass   pass
parasitics  pass   pass   pass   pass   pass
slack       pass   pass   pass   pass   pass
clocks      pass   pass   pass   pass   pass
electrical  pass   pass   pass   pass   pass
sdc         pass   pass   pass   pass   pass
constrained pass   pass   pass   pass   pass
exceptions  pass   pass   pass   pass   pass
rebuilt     n/a    n/a    n/a    n/a    n/a
levels      pass   pass   pass   pass   pass
goals       pass   pass   pass   pass   pass
faults      n/a    n/a    n/a    n/a    n/a
record      FAIL   FAIL   n/a    FAIL   pass
verdict     FAIL   FAIL   PASS   FAIL   PASS
=========== ====== ====== ====== ====== ======

Only the record check failed, in the draws at seeds 1, 2 and 4. It compares
the figures with runs/signoff.csv, which still held run 113's figures when
those runs read it (excepted endpoints 1,994 against 1,996 recorded). The
draw at seed 3 wrote run 115's figures (commit 834863a), and the draw at
seed 5 and the release run compare with them and pass. Seeds 1 and 2 ran on
the bench of commit 2763bd0, seeds 3 to 5 on that of a4dfebc.

Every draw reports 0 judged DRC markers (about 187,000 markers in rules that
stock blocks also break, not judged). The deck ran on 269 of the top's
1,344 windows in each draw. The five draws together covered at least 604
distinct windows, 45% of the die. In 4 of the 1,345 clips the placing
script could not tell the window from a neighbour's (a sparse window whose
clip holds mostly its neighbour's margin), so the count is a lower bound.
The windows of each draw and those not checked are in
runs/excerpts/gemm_top-drc-windows.txt, the tile's in
runs/excerpts/gemm_tile-drc-windows.txt.

Mutants
-------

Every draw passed the mutants check, but the top's drew survivors:

======  ==========  ==========  ==========================================================
Seed    all         control     survivors and what became of them
======  ==========  ==========  ==========================================================
0       26 of 30    18 of 20    10 caught by a4dfebc; 18 needs the overflow stream; 24, 29,
                                103, 108 not observable at the ports (runs/mutants-top-1.rst)
1       27 of 30    19 of 20    6 and 107 caught by d303e58; 26 needs the overflow stream;
                                3 not observable (runs/mutants-top-2.rst)
2       29 of 30    17 of 20    27 needs the overflow stream; 95, 97, 101 not observable
                                (runs/mutants-top-2.rst)
3       26 of 30    17 of 20    19 (overflow) and 28 (a stale tag, the kind of 29) as
                                before; 2, 8, 91, 95 and 99 not analyzed
4       30 of 30    19 of 20    92 not analyzed
5       28 of 30    18 of 20    26 (overflow) and 99 (the step gate's reset term, the kind
                                of 3) as before; 24 (a Booth digit of an element's
                                multiplier) and 93 not analyzed
======  ==========  ==========  ==========================================================

Seed 0 is run 113's layout (build/so/top-s0), whose bench the first round
answered. The draw at seed 3 caught 26 of 30 in the 'all' draw, the bar
itself, so a draw with one more survivor of that kind would fail. The
survivors left "not analyzed" are open: each needs a better test, and none
was written before the release. Survivor 24 of seed 5 changes a product of
one element's multiplier, which the top's bench should see, and the reason
it passed was not found.

What was not covered
--------------------

At the top, 740 of the 1,344 windows (fewer, by up to the 4 clips that
could not be placed) were not checked in any draw. The
draw at seed 6 and the release run's own draw were not counted here. The
SRAMs are black boxes in every draw. The tile's
draws cover every window; the top's draws cover fewer than half, and the
windows not checked are listed in the excerpt.
