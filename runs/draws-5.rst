Draws 5: DRC windows of the release 1.3 layouts
===============================================

The sign-off's DRC deck checks 263 of the top's 1,312 windows on run 125,
and 36 of the tile's 64 on run 019, in each run; ``--seed N`` draws
another sample. The release runs (runs/release-5.rst) checked one sample
of each. The draws below ran in the working tree on the same layouts (top
``6_final.def`` md5 9f3d17cc..., tile 567f1414...), with ``signoff run
signoff/LEVEL.toml --only drc --seed N -j J --out DIR``: the top's at
``-j 4`` two at a time (seeds 1 and 2), then at ``-j 3`` three to five at a
time beside the release runs and each other (seeds 3 to 14), the tile's
one after another at ``-j 2``. The times follow how many ran side by side.

Every draw passed: the GDS held to the database (``gds/wires``,
``gds/cells``), 258 rules run, 0 judged markers::

    level     run  seed      windows  judged  markers in stock rules  seconds
    gemm_top  125  release   263      0       185,168 (17 rules)      3,510
    gemm_top  125  1         263      0       183,805 (17 rules)      3,123
    gemm_top  125  2         263      0       184,722 (17 rules)      3,206
    gemm_top  125  3         263      0       182,428 (17 rules)      3,886
    gemm_top  125  4         263      0       184,271 (17 rules)      3,886
    gemm_top  125  5         263      0       183,831 (15 rules)      3,846
    gemm_top  125  6         263      0       182,967 (17 rules)      3,818
    gemm_top  125  7         263      0       184,736 (17 rules)      3,845
    gemm_top  125  8         263      0       183,954 (17 rules)      3,811
    gemm_top  125  9         263      0       184,048 (17 rules)      3,860
    gemm_top  125  10        263      0       184,885 (17 rules)      3,578
    gemm_top  125  11        263      0       182,942 (17 rules)      3,516
    gemm_top  125  12        263      0       185,456 (17 rules)      3,486
    gemm_top  125  13        263      0       181,808 (17 rules)      3,428
    gemm_top  125  14        263      0       182,369 (17 rules)      3,421
    gemm_tile 019  release   36       0       13,247 (10 rules)       453
    gemm_tile 019  1         36       0       13,062 (9 rules)        574
    gemm_tile 019  2         36       0       13,076 (9 rules)        611
    gemm_tile 019  3         36       0       13,082 (11 rules)       535

Coverage, counted by scripts/drc_windows.py from the windows' clips:

* gemm_tile, run 019: all 64 windows in the four runs
  (runs/excerpts/gemm_tile-drc-windows-019.txt).
* gemm_top, run 125: at least 1,046 of 1,312 windows, 79.7%, in the fifteen
  runs (runs/excerpts/gemm_top-drc-windows-125.txt, which lists the
  windows not checked). On run 122 the twenty-one runs of release 1.2
  covered 1,177 of 1,344; this layout did not reach as many.

The 266 windows that no run reached on run 125 are unchecked: 39 lie wholly
in the south band under the array, 1 in the north band, and 226 in the
rows of the tile array, where most of the area is the tiles' own layout,
checked whole at tile level on run 019. The draws were stopped at fourteen
to land the release; a later run of further seeds would add to them.
