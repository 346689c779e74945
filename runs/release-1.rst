Release 1: make signoff under the release bars from a clean checkout
====================================================================

The release run started from a fresh clone of commit 6bb0648 with an
empty build folder. ``make final views`` rebuilt both levels, and their
final DEFs came out byte for byte those of runs 008 and 115 (md5
11f26053... for the tile and b35fb117... for the top), as did the top's
synthesized netlist. The two levels were then signed off by make, one
after the other:

* ``make signoff-level BLOCK=gemm_tile RELEASE=1 SIGNOFF_FLAGS="--release -j 4"``
  at commit 6bb0648.
* ``make signoff-level BLOCK=gemm_top RELEASE=1 SIGNOFF_FLAGS="--release -j 6"``
  at commit 834863a, which the clone pulled between the two. It adds only
  run 115's figures to runs/signoff.csv, which the top's record check
  compares with; the sign-off refuses to record figures in a release run.

A first try of ``make signoff RELEASE=1`` with ``--record`` in the flags
stopped at once with that refusal and was not counted. The sign-off ran
with 4 and 6 cores because two whole draws were running beside it.

Results (runs/excerpts/gemm_tile-release-1.txt, gemm_top-release-1.txt)::

    SIGNOFF PASS gemm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS gemm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    CHECK top_flat_timing PASS: slow: setup 16.0 ps, hold 26.9 ps, accumulate loop setup 85.3 ps
      and hold 93.0 ps; fast: setup 321.0 ps, hold 8.7 ps, accumulate loop setup 444.9 ps and hold 41.1 ps
    CHECK top_clock PASS: slow: insertion 542.9 ps, skew 60.1 ps, neighbouring tiles 8.8 ps
    SCAN SHIFT PASS: 20 chains, 3856 cycles
    XCHECK PASS: gemm_top, act_ready, wgt_ready, res_valid known in 400 clk cycles and reg_ack
      in 90 reg_clk cycles after reset

Every own check of both levels passed, and the top's flat-timing report
was written into its views (runs/excerpts/gemm_top-flat-timing.txt). The
top's record check compared all 17 figures with runs/signoff.csv and
passed. At the default seed the top's mutants check caught 27 of 30 and 18
of 20; its survivors are 18 (overflow), 24, 29, 103 and 108 (stale tags
after a reset), all of the kinds that runs/mutants-top-1.rst explains. The
DRC deck ran on 269 of the top's 1,344 windows and 36 of the tile's 64.

Not done: CI was not run on these commits, and the release's own DRC
windows were not added to the count of runs/draws-1.rst.
