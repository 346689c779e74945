Release 4: both levels signed off again with the open-items row in place
=========================================================================

Release 1.2 was signed off at commit 6be737d (runs/release-3.rst). Later
commits added records and documents and, at 401a036, the project's own row
``top-utilization`` in signoff/pending, which lists the top's failing
utilization check. Records draws-3 showed the tile's whole run under the
release bars passing with that row; the top had not been run whole with it.

A fresh clone of commit 1d024c1 was made into an empty build folder, and
both levels were built from it and signed off under the release bars, one
after the other:

* ``make signoff-level BLOCK=gemm_tile SIGNOFF_FLAGS="--release -j 4"``
* ``make signoff-level BLOCK=gemm_top SIGNOFF_FLAGS="--release -j 6"``

The rebuilt final DEFs equal those of tile run 015 (md5 06088f5f...) and top
run 122 (md5 bfd798f4...).

Results (runs/excerpts/gemm_tile-release-4.txt,
runs/excerpts/gemm_top-release-4.txt)::

    SIGNOFF PASS gemm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS gemm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  record       14 of 14 items passed     (tile)
    PASS  record       17 of 17 items passed     (top)
    CHECK top_utilization FAIL: 52.8% (top 6220 um2, tiles 16 x 3063 um2, SRAMs 12792 um2, over 128906 um2 of core)
    CHECK top_flat_timing PASS: slow: setup 20.7 ps, hold 16.5 ps, accumulate loop setup 84.1 ps
      and hold 93.8 ps; fast: setup 334.6 ps, hold 0.6 ps, accumulate loop setup 446.0 ps and hold 41.7 ps
    SCAN SHIFT PASS: 20 chains, 3856 cycles     (top; the tile's 4 chains, 1060 cycles)
    XCHECK PASS at both levels

The sign-off's figures are those of release-3 to the last digit: the tile
at 3,040 um2, 15.489 mW, setup +45.7 ps and hold +4.5 ps; the top at
5,729.9 um2, 328.62 mW, setup +15.1 ps and hold +5.5 ps. Every own check
of the tile passed; at the top every own check passed but
top_utilization, as before, so the top's make exited with status 2 after
the sign-off's PASS. The top's DRC deck took 7,171 s at -j 6.

What this shows: the row of the project's own in signoff/pending holds
neither level's sign-off under the release bars, and the release rebuilds
byte for byte from a clean checkout. The top's own utilization check
still fails, as listed.

Not run: the views changes of commits 9ae2e5c to fc9281d came after this
checkout; they do not touch the layouts or any input of the sign-off
(runs/views-7.rst).
