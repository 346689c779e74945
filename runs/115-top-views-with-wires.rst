Runs 114 and 115: the top rebuilt on tile views with their wires
================================================================

Cause. The layout tool's extraction reaches the timer only through a SPEF
read back, and the views stage wrote each Liberty view straight after
extracting. The tile's views of run 008 therefore held no wire delay: its
clock tree path at SS read 136.5 ps where the extracted tile gives 167.3 ps,
and the top was balanced and repaired against the shorter one. The layout
mode's 33 ps of extra hold margin at the tile clock pins had stood in for
the difference, which flat timing showed as hold into the tiles reading up
to 25 ps worse than by the views. The final stage's own timing summary had
the same fault (a hold of -21.6 ps on run 113 that no sign-off reading
showed).

Fix (commits 9b5de28 and 3aab820). The views and the final report read the
extraction back before timing, and the extra margin is gone. The tile's
layout is unchanged: its rebuilt final DEF, netlist and database are byte
for byte those of run 008, and its GDS differs only in the header's date
(compared shape by shape). Its SS view moved as follows, by the middle
entry of each table:

============================== ======== ==================
Tile arc at SS                  pins     change
============================== ======== ==================
act_in hold                     32       +21.3 to +36.2 ps
act_in setup                    32       -31.5 to -14.6 ps
drain_in hold                   256      +10.1 to +27.7 ps
wgt_in hold                     64       +30.3 to +37.2 ps
act_out clock to output         32       +45.6 to +116.9 ps
drain_out clock to output       256      +36.5 to +68.0 ps
clk clock tree path (max)       1        +30.3 ps
============================== ======== ==================

Run 114. With the new views the top's tree balanced to a later tile
latency (488.1 ps against 455.5 ps), so the north branch got a delay chain
for the first time. The chain took with it every clock gate on the region
root, including the south branch's gate of 1,048 statistics registers,
which then hung 47 fF of wire on a BUFx4 with 137 ps of slew. Global
routing stopped at -156.8 ps of setup. Each moved gate now stays with its
own region's chain (commit 8755b99). The rebuilt run 114 met timing in the
layout tool but missed at the sign-off by 11.6 ps on 6 endpoints::

    FAIL  slack  41 of 42 items passed
      fail setup/func/SS: -0.011609 ns (at least 0),
      u_statistics.u_rsqrt.seed_square[1]$_DFF_P_/QN to
      u_statistics.u_rsqrt.step_t[8]$_DFF_P_/D; 6 of 21947 endpoints miss

The launching register is a constant bit of a square whose data input
shares a tie net with the north tiles' 1,024 tied drain inputs. The placer
pulled it to the north edge (y = 405.8 um) and its output crossed the die
through four slew buffers to the statistics in the south band.

Run 115. Each tie load gets its own tie cell ahead of global placement
(commit 2763bd0). The register now sits beside its loads and the quick
sign-off passes (build/so/quick-115)::

    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    figures: period_ns=0.889 setup_slack_ns=0.017093 hold_slack_ns=0.014538

    CHECK top_flat_timing PASS: slow: setup 16.0 ps, hold 26.9 ps,
      accumulate loop setup 85.3 ps and hold 93.0 ps; fast: setup 321.0 ps,
      hold 8.7 ps, accumulate loop setup 444.9 ps and hold 41.1 ps
    CHECK top_clock PASS: slow: insertion 542.9 ps, skew 60.1 ps,
      neighbouring tiles 8.8 ps; fast: insertion 347.9 ps, skew 39.3 ps,
      neighbouring tiles 5.8 ps

======================= =========== =========== ===========
Figure                  run 113     run 114     run 115
======================= =========== =========== ===========
setup at sign-off, SS   +8.0 ps     -11.6 ps    +17.1 ps
hold at sign-off        +14.4 ps    +14.8 ps    +14.5 ps
flat setup / hold       +7.7/+8.7   not run     +16.0/+8.7
placed cells            59,737      57,542      58,062
hold delay cells        14,655      not counted 12,937
global route overflow   181 tracks  not noted   126 tracks
router violations       0           0           0
======================= =========== =========== ===========

Run 113's insertion and skew (522.0 ps and 55.6 ps at SS) came from the
views without wires and are superseded. Run 115's figures are from the
clock check on its own quick sign-off parasitics; both flat checks read
the tile's sign-off run at the default seed (build/so/tile-s0). Not run on
run 115 at this point: the whole sign-off and the own checks other than
flat timing and clock.
