Draws 3: DRC windows of the release 1.2 layouts
===============================================

The DRC deck of the sign-off checks a sample of each die's windows, and
``--seed N`` draws another sample. The release runs of release 1.2
(runs/release-3.rst) checked one draw each: 269 of the top's 1,344 windows
on run 122 and 36 of the tile's 64 on run 015. The draws below were run
from the clean clone of that release (commit 6be737d), on the same
databases (top DEF md5 bfd798f4..., tile 06088f5f...), with
``signoff run signoff/LEVEL.toml --only drc --seed N --out build/so/...``.

Every draw passed with 0 judged markers::

    level     run  seed       windows  judged  markers in stock rules  seconds
    gemm_top  122  release    269      0       189,184 (17 rules)      6,584
    gemm_top  122  1          269      0       187,673 (15 rules)      1,850
    gemm_top  122  2          269      0       188,744 (15 rules)      3,387
    gemm_top  122  3          269      0       187,205 (17 rules)      3,731
    gemm_tile 015  release    36       0       13,247 (10 rules)       1,123
    gemm_tile 015  1          36       0       13,062 (9 rules)        408
    gemm_tile 015  2          36       0       13,076 (9 rules)        444
    gemm_tile 015  3          36       0       13,082 (11 rules)       266

Seeds 2 and 3 of the top ran side by side, and with the tile's draws, so
their times are longer than seed 1's.

Coverage, counted by scripts/drc_windows.py from the windows' clips:

* gemm_tile, run 015: all 64 windows in the four draws
  (runs/excerpts/gemm_tile-drc-windows-015.txt).
* gemm_top, run 122: at least 573 of 1,344 windows, 43%, in the four
  draws (runs/excerpts/gemm_top-drc-windows-122.txt, which lists the
  windows not checked). Release 1.1's six draws on run 115 covered 664;
  those draws were of another layout and are not counted here.

Draws at seeds 4 and 5 of the top were started side by side and stopped
before they ended, at the session's time limit, about 230 of their 269
windows in; they gave no verdict and are not counted. The 771 windows
that no counted draw reached on run 122 were unchecked here; the draws of
runs/draws-4.rst reach 604 of them.

The open-items row
------------------

signoff/pending now holds one row of the project's own, ``top-utilization``,
for the top's own utilization check that fails at 52.8%. Its key names no
check of the sign-off. A whole run of the tile under the release bars,
with the row in place, on run 015 at commit 4c10d98, gave SIGNOFF PASS
with 28 checks passed (runs/excerpts/gemm_tile-release-pending-row.txt), so
such a row does not hold a release's sign-off. The top was not run whole
with the row in place.
