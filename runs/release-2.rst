Release 2: the top signed off again with the new bench
======================================================

The build machine was replaced before this round. ``make all-views``
rebuilt both levels from commit e89f37f into an empty build folder, and
their final DEFs came out byte for byte those of runs 008 and 115 (md5
11f26053... for the tile, b35fb117... for the top). The tile was signed off
at the default seed (``make signoff-level BLOCK=gemm_tile``, commit
e89f37f, 3 cores), and the top under the release bars on the bench that
answers the survivors of the draws (runs/draws-2.rst):

* ``make signoff-level BLOCK=gemm_top SIGNOFF_FLAGS="--release -j 6"`` at
  commit df20cde, with two mutants draws running beside it.

The RTL, constraints and flow are those of release 1.0, so the layouts and
every figure of the layout are unchanged. Only the top's bench and the
design review's buffer case differ.

Results (runs/excerpts/gemm_top-release-2.txt)::

    SIGNOFF PASS gemm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS gemm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  bench        12 of 12 items passed
            note: the runs took 42 s in all; over 40 s makes gatesim and mutants slow
    PASS  record       17 of 17 items passed
    CHECK top_flat_timing PASS: slow: setup 16.0 ps, hold 26.9 ps, accumulate loop setup 85.3 ps
      and hold 93.0 ps; fast: setup 321.0 ps, hold 8.7 ps, accumulate loop setup 444.9 ps and hold 41.1 ps
    SCAN SHIFT PASS: 20 chains, 3856 cycles
    XCHECK PASS: gemm_top, act_ready, wgt_ready, res_valid known in 400 clk cycles and reg_ack
      in 90 reg_clk cycles after reset

Every own check of both levels passed. The record check compared all 17
figures of the top with runs/signoff.csv (power 337.58 mW against 337.55
recorded). At the default seed the mutants check caught 27 of 30 and 18 of
20, the same draw as seed 0 of runs/draws-2.rst. The DRC deck ran on 269
of the top's 1,344 windows with 0 judged markers (188,616 markers in 17
rules that stock blocks also break, not judged).

Not run: the tile under the release bars on this machine (its bench did not
change, and runs/release-1.rst holds its release run), a clean clone of
this commit, and CI.
