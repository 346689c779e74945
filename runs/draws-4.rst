Draws 4: more DRC windows of the top's release 1.2 layout
=========================================================

The DRC deck of the sign-off checks 269 of the top's 1,344 windows in each
run, and ``--seed N`` draws another sample (runs/draws-3.rst). The release
runs and the draws at seeds 1 to 3 covered at least 573 windows of run 122.
The draws below add to them.

Draws that were stopped
-----------------------

Draws at seeds 4 and 5 were started twice on run 122, and a draw at seed 6
once, from a clean clone of commit 1d024c1. The first pair stopped at a
session's time limit (runs/draws-3.rst); the second pair and seed 6 were
stopped when their machine was shut down. None gave a verdict, none is
counted, and their seeds were drawn again below.

The database
------------

On a new machine, ``make all-views`` from commit f6fb0f3 rebuilt both
levels from the committed files with DEFs equal byte for byte to the
release's: gemm_top ``6_final.def`` md5 bfd798f434821185d1c6ba89d09f30be,
gemm_tile 06088f5f4188184148b094e77a1b3a6e. The draws ran in a clone of
that commit holding a copy of that build, with
``signoff run signoff/gemm_top.toml --only drc --seed N -j J --out
build/so/top122-sN``, three at a time at ``-j 5`` (seeds 4 to 6), four at a
time at ``-j 4`` (seeds 7 to 18), then two at ``-j 7`` (seeds 19 and 20);
the times follow how many ran side by side.

Verdicts
--------

Every draw passed: the GDS held to the database (``gds/wires``,
``gds/cells``), 258 rules run, 0 judged markers::

    level     run  seed      windows  judged  markers in stock rules  seconds
    gemm_top  122  4         269      0       187,583 (17 rules)      3051
    gemm_top  122  5         269      0       186,661 (15 rules)      2995
    gemm_top  122  6         269      0       185,599 (15 rules)      3007
    gemm_top  122  7         269      0       188,280 (17 rules)      3382
    gemm_top  122  8         269      0       185,700 (15 rules)      3351
    gemm_top  122  9         269      0       187,029 (15 rules)      3370
    gemm_top  122  10        269      0       187,479 (15 rules)      3394
    gemm_top  122  11        269      0       186,187 (17 rules)      3663
    gemm_top  122  12        269      0       186,473 (15 rules)      3745
    gemm_top  122  13        269      0       185,379 (17 rules)      3677
    gemm_top  122  14        269      0       185,421 (17 rules)      3627
    gemm_top  122  15        269      0       187,019 (15 rules)      3699
    gemm_top  122  16        269      0       185,465 (15 rules)      3693
    gemm_top  122  17        269      0       186,288 (17 rules)      3741
    gemm_top  122  18        269      0       186,084 (17 rules)      3728
    gemm_top  122  19        269      0       186,854 (15 rules)      2134
    gemm_top  122  20        269      0       187,227 (15 rules)      2162

The SRAMs are black boxes there, taken as their LEF pins, as in every
draw.

Coverage
--------

scripts/drc_windows.py, given the earlier output
(runs/excerpts/gemm_top-drc-windows-122.txt as committed at f0387b2
with runs/draws-3.rst) and the new draws' folders, places each window's clip on
the die's 32 x 42 grid and counts distinct windows. Together the release
run and the draws at seeds 1 to 20 cover at least 1,177 of the 1,344 windows
(87.6%), from 573 before. The excerpt, rewritten by the script, lists
the NOT_1,177 windows that no draw reached. Of those, 30 lie
in the south band's rows 0 to 10 (SRAMs, epilogue and the top's logic;
352 windows) and 137 in rows 11 to 41 (the tile array and its
channels; 992 windows). Each tile's own layout was checked whole at its
own level (all 64 windows, runs/draws-3.rst), so an unchecked window over
the array leaves unchecked the top's wires over and between the tiles,
and the tiles' edges against them.

Each draw added fewer windows than an even sample of a fifth of the die
would: seeds 4 to 6 took the count from 573 to 760, seeds 7 to 10
to 932, 11 to 14 to 1,075, and 15 to 20 to 1,177. The deck's sample is not
even across the die, and more draws reach fewer new windows each.

The 167 windows that no draw reached stay unchecked, and the README lists
them as open.
