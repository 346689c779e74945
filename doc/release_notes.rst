Thielsen-GEMM release notes
===========================

Release 1.3
-----------

Release 1.3 keeps the RTL, the testbenches and the constraints' budgets of
release 1.2 and lays the top out on a die of 319.25 x 404.46 um, at the
specification's 54% utilization counted flat (runs/125-top-outline.rst).
Both levels were built from a clean checkout of commit 1263365 and give
SIGNOFF PASS under the release bars, with every own check passing
(runs/release-5.rst).

* The gap between the SRAM row and the tile array is one channel wide,
  4.32 um in place of 13.5 um; the die is 9.2 um lower and 129,123 um2.
* The tile's hand-off views carry the sign-off's extraction, as the top's
  do, and the top is laid out on them.
* After each level's routed round, the delay cells whose paths keep their
  group's hold margin at both corners without them are taken out: 1 in the
  tile and 599 at the top, among them the 115 that release 1.2 left on
  paths into the tiles' wgt_in pins.
* The operand inputs are repaired to a hold margin of 14 ps, which covers
  the 11.7 ps spread of run 122 against the sign-off; sign-off keeps
  19.5 ps there, where it kept 5.9 ps.
* The clock stage rounds its balance chains down, so that no branch stands
  later than the routed round can correct.
* The layout tool's noise cures stay off at the top: kept on, they added
  9,760 buffers and about 1,000 um2 of cells (run 126). Crosstalk is not
  signed off (the integration notes).

Main figures
~~~~~~~~~~~~

============================================ ================ ================
Figure                                       gemm_tile (019)  gemm_top (125)
============================================ ================ ================
setup slack at SS (889 ps)                   +45.7 ps         +11.5 ps
hold slack at SS and FF                      +4.5 ps          +6.4 ps
flat timing, setup / hold                                     +19.2 / +4.5 ps
accumulate loop, setup SS / hold FF (flat)                    +84.1 / +41.7 ps
insertion delay and skew at SS               203.2 / 55.1 ps  538.9 / 55.3 ps
utilization                                  59.4%            54.0% (flat)
die                                          72.90 x 72.90 um 319.25 x 404.46 um
placed cells                                 20,388           36,661
cell area                                    3,040.0 um2      5,734.7 um2
static IR drop                               0.30% / 0.25%    1.66% / 1.10%
power at the workload (TT)                   15.49 mW         328.7 mW
============================================ ================ ================

DRC found no judged marker: four runs on the tile covered all of its
windows, and the release run with fourteen draws on the top covered 1,046
of its 1,312, fewer than on release 1.2's layout; the rest are listed
(runs/draws-5.rst). Crosstalk is not signed off, and the views were read
back and timed against flat timing at both levels' pins
(runs/views-8.rst). Release 1.3 is commit 1263365, and the commits after
it add only records and documents. Release 1.2 is commit 6be737d; its outline predates the present
die-area goal. Releases are named by their commits, and the repository
holds no tags.

Release 1.2
-----------

Release 1.2 keeps the RTL, the testbench and the constraints' budgets of
release 1.1 and takes out the repair cells that nothing measured called
for, at both levels (runs/116-area-power-recovery.rst). Both levels were
rebuilt from a clean checkout of commit 6be737d and give SIGNOFF PASS under
the release bars (runs/release-3.rst); a clean checkout of commit 1d024c1,
with the open-items row of the top's utilization, gave the same verdicts
and figures (runs/release-4.rst). Release 1.1 is commit f449830.

* The route stage no longer buffers nets into or over the tiles and SRAMs
  against crosstalk, which no limit asks for: 10,182 fewer buffers at the
  top.
* Hold is repaired to margins measured against the sign-off, group by
  group, and not padded past them: 9,619 fewer delay cells at the top and
  936 fewer in the tile.
* The port budgets' reference register is picked on wires at every stage,
  which took the operand ports' delay cells from 120 to 62 ps at FF.
* SLVT cells go back to LVT where setup allows: 2.6% of the top's cells,
  from 14.4%.
* The tile's clock tree takes 206 buffers in place of 285, and the top's
  leaf trees 341 in place of 536.

Main figures
~~~~~~~~~~~~

============================================ ================ ================
Figure                                       gemm_tile (015)  gemm_top (122)
============================================ ================ ================
setup slack at SS (889 ps)                   +45.7 ps         +15.1 ps
hold slack at SS and FF                      +4.5 ps          +5.5 ps
flat timing, setup / hold                                     +20.7 / +0.6 ps
accumulate loop, setup SS / hold FF (flat)                    +84.1 / +41.7 ps
insertion delay and skew at SS               203.2 / 55.1 ps  546.8 / 57.2 ps
utilization                                  59.4%            52.8% (flat)
die                                          72.90 x 72.90 um 319.25 x 413.64 um
placed cells                                 20,389           36,802
cell area                                    3,040.0 um2      5,729.9 um2
static IR drop                               0.30% / 0.25%    1.66% / 1.06%
power at the workload (TT)                   15.49 mW         328.6 mW
============================================ ================ ================

The top's utilization, counted flat, is below the own check's band of 53 to
55% on the locked outline, and that check fails; the plan gives the spare
area and a smaller outline for a derivative, and signoff/pending lists the
miss as the project's own row. DRC draws found no judged
marker: four on the tile covered all of its windows (runs/draws-3.rst), and
the release run with twenty draws on the top covered 1,177 of its 1,344
(runs/draws-4.rst). The hand-off views keep their form. The top's
Liberty model of the release read hold at the activation inputs up to
23 ps better than flat timing, because the views carried the layout tool's
extraction (runs/views-6.rst). Since commit fc9281d the top's views carry
the sign-off's extraction and its model agrees with flat timing within
0.7 ps at every port when timed under the modes' derates; the layouts and
their sign-off are unchanged (runs/views-7.rst). An integrator who times output ports against a reference register
should know that the layout tool and OpenSTA read that register's clock
differently (the integration notes).

Release 1.1
-----------

Release 1.1 keeps the RTL, constraints, flow and layouts of release 1.0 and
strengthens the top's testbench. The new tests check that steady streams
take an operand transfer on each port in every cycle, step the buffer's
reads across its writes after a long result stall, stop while both feeders
pause or hold back the last transfers of a row block, resolve one unit of
each accumulator and the last bit of each row's rstd, and check the exact
clock edges at which each reset takes effect and ends. With them the top's
bench catches every mutant of the seven draws at seeds 0 to 6 but the
overflow and unobservable kinds (runs/draws-2.rst). The top gave SIGNOFF
PASS under the release bars at commit df20cde, with every own check
passing (runs/release-2.rst). The figures below are unchanged.

Release 1.0
-----------

Release 1.0 delivers the hardened block gemm_top with its 16 copies of the
hardened tile gemm_tile, from commit 834863a. Both levels are
rebuilt from a clean checkout by ``make signoff RELEASE=1``, which gives
SIGNOFF PASS under the release bars at both levels with the own checks
passing (runs/release-1.rst).

Views
~~~~~

Each level delivers, in ``build/LEVEL/views/``: the LEF abstract, the GDS
(the top's with the tile merged in), the routed scan netlist with a
description of its scan chains, Liberty at SS, TT and FF, SPEF, and the SDC
of the func and shift modes at each corner. The top adds the flat-timing
report of both levels' netlists together. The integration notes describe
each view, the pins, clocks, resets, test and power.

Main figures
~~~~~~~~~~~~

============================================ ================ ================
Figure                                       gemm_tile (008)  gemm_top (115)
============================================ ================ ================
setup slack at SS (889 ps)                   +50.6 ps         +17.1 ps
hold slack at SS and FF                      +8.7 ps          +14.5 ps
flat timing, setup / hold                                     +16.0 / +8.7 ps
accumulate loop, setup SS / hold FF (flat)                    +85.3 / +41.1 ps
insertion delay and skew at SS               189.7 / 39.8 ps  542.9 / 56.4 ps
utilization                                  60.3%            54.6% (flat)
die                                          72.90 x 72.90 um 319.25 x 413.64 um
placed cells                                 21,050           58,062
static IR drop                               0.35%            1.71% / 1.09%
power at the workload (TT)                   15.9 mW          337.6 mW
============================================ ================ ================

The array performs 511.03 MACs and returns 2.000 results per cycle on the
workload (K = 256, W = 512).

Known limits
~~~~~~~~~~~~

* The reduction depth K must be at least 24, and a smaller K is refused.
* The SRAMs have a typical-only timing model, so paths through them and
  their power are estimates, and the SRAMs are black boxes in DRC and LVS.
* The sign-off's DRC deck checks a sample of windows in each run. The
  draws that were run cover every window of the tile and part of the
  top's (runs/draws-1.rst).
* Some mutants of the top survive its bench: an element's accumulator
  overflow needs a run longer than the bench's time limit, and stale tags
  after a reset and a few others change nothing at the ports
  (runs/mutants-top-1.rst to runs/mutants-top-6.rst).
* About 6,400 hold delay cells on the top's scan hops are not needed at
  sign-off; they cost area and power only, and release 1.2 takes them
  out.
