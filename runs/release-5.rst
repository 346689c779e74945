Release 5: both levels signed off on the outline of release 1.3
===============================================================

A fresh clone of commit 1263365 was made into an empty build folder, and
both levels were built from it and signed off under the release bars, one
after the other:

* ``make signoff-level BLOCK=gemm_tile SIGNOFF_FLAGS="--release -j 6"``
* ``make signoff-level BLOCK=gemm_top SIGNOFF_FLAGS="--release -j 6"``

These are the targets that ``make signoff RELEASE=1`` runs, with a core
count given. The rebuilt final DEFs equal those of tile run 019
(md5 567f1414685f843992b9206883e10355) and top run 125
(md5 9f3d17ccf9b50716ad51000fd3350bd5), which were built in the working
tree and again in a second clone.

Results (runs/excerpts/gemm_tile-release-5.txt,
runs/excerpts/gemm_top-release-5.txt)::

    SIGNOFF PASS gemm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS gemm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  record       14 of 14 items passed     (tile)
    PASS  record       17 of 17 items passed     (top)
    CHECK top_utilization PASS: 54.0% (top 6216 um2, tiles 16 x 3063 um2, SRAMs 12792 um2, over 126015 um2 of core)
    CHECK top_clock PASS: slow: insertion 538.9 ps, skew 56.0 ps, neighbouring tiles 13.4 ps;
      fast: insertion 346.3 ps, skew 33.3 ps, neighbouring tiles 9.5 ps
    CHECK top_flat_timing PASS: slow: setup 19.2 ps, hold 16.5 ps, accumulate loop setup 84.1 ps
      and hold 93.8 ps; fast: setup 344.4 ps, hold 4.5 ps, accumulate loop setup 446.0 ps and hold 41.7 ps
    SCAN SHIFT PASS: 20 chains, 3856 cycles     (top; the tile's 4 chains, 1060 cycles)
    XCHECK PASS at both levels

Every own check of both levels passed, and both makes exited with status
0. The top's figures are those recorded from runs 019 and 125 before the
clone was made (commit 1263365): 5,734.7 um2 of cells, 328.66 mW, setup
+11.5 ps and hold +6.4 ps, a die of 129,123 um2 against the goal of
129,400 um2. The die-area goal is judged under ``goals`` (3 of 3 passed).
The tile's are those of run 015 but for its cell area (3,039.96 um2 from
3,040.02), power (15.4889 mW from 15.489) and wire length.

The top's DRC deck ran on 263 of the die's 1,312 windows, with 0 judged
markers, in 3,510 s. The mutants check passed with the same five
survivors as release 1.2 at this seed, 18, 24, 29 (all) and 103, 108
(control), each answered in runs/mutants-top-1.rst to
runs/mutants-top-6.rst and runs/draws-2.rst.

Not run in this clone: the views' read-back, ``make port-arcs`` and
``make tile-arcs`` ran on its build afterwards (runs/views-8.rst); the DRC
draws at other seeds ran in the working tree on the same layout
(runs/draws-5.rst).
