Sign-off from a clean checkout
==============================

``make signoff`` ran in a fresh clone with an empty build folder. The tile
was built from RTL to its views, passed the whole sign-off (SIGNOFF PASS,
27 checks) and its own checks, scan shift and four-state check. The top
then stopped at its hand-off views: their sessions load one corner named
``view``, and the tile's Liberty was looked up by the layout's corner
names. With that fixed (commit e83e73b) ``make signoff-level
BLOCK=gemm_top`` continued in the same clone::

    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS gemm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    CHECK top_flat_timing PASS: slow: setup 7.7 ps, ...; fast: ..., hold 8.7 ps
    SCAN SHIFT PASS: 20 chains, 3856 cycles
    XCHECK PASS: gemm_top

The rebuilt layouts' DEFs are byte for byte those of tile run 008 and top
run 113, and the record check found every figure within 2% of
runs/signoff.csv. The GDS files differ only in their time stamps.
