Top: first layout from the current RTL
======================================

The top was synthesized again from the current RTL, with the tiles as blocks
from their hand-off Liberty, and taken through the whole flow with the
constraints, clock tree and repair of runs 101 to 107. The input queues now
load their entries whenever they are ready, which keeps act_valid and
wgt_valid off the wide enables, and the shift mode holds the operand data
still as well (run 104).

The quick sign-off (slack and electrical) failed only setup at the slow
corner, on four paths from res_ready into the normalize unit::

    fail setup/func/SS: -0.003996 ns (at least 0), res_ready to u_normalize.reserved[4]$_DFF_P_/D;
         4 of 21939 endpoints miss, by 0.006542 ns in all
    figures: period_ns=0.889 setup_slack_ns=-0.003996 hold_slack_ns=0.014158

The project's own checks, on the sign-off run's parasitics and the tile's
whole sign-off run::

    CHECK top_utilization PASS: 54.7% (top 7964 um2, tiles 16 x 3110 um2, SRAMs 12792 um2, over 128906 um2 of core)
    CHECK top_channels PASS: channels 3.996 to 3.996 um; array from 99.7 to 403.3 um, SRAMs up to 86.2 um
    CHECK top_pins PASS: pins by edge: west 273 corner 2 south 18 north 258
    CHECK top_vt_share PASS: 14.3% SLVT (8508 of 59366 cells)
    CHECK top_clock PASS: slow: insertion 539.0 ps, skew 99.2 ps, neighbouring tiles 10.2 ps;
          fast: insertion 354.0 ps, skew 59.4 ps, neighbouring tiles 6.6 ps
    CHECK top_flat_timing PASS: slow: setup 16.6 ps, hold 26.9 ps, accumulate loop setup 85.3 ps
          and hold 93.0 ps; fast: setup 301.4 ps, hold 8.7 ps, accumulate loop setup 444.9 ps and hold 41.1 ps

==========================  =====================  ===============================
Figure                      value                  target
==========================  =====================  ===============================
setup, func SS              -4.0 ps (4 ends)       0
hold, both modes            14.2 ps                0
router markers              0                      0
flat utilization            54.7%                  54%
channels                    3.996 um               at most 12 um
insertion delay, SS         539 ps                 at most 595 ps
skew, SS                    99.2 ps                at most 100 ps
SLVT share                  14.3%                  at most 32%
static drop, own estimate   0.74% VDD, 0.68% VSS   2.0%
==========================  =====================  ===============================

The drop is the layout tool's own analysis at the typical corner with each
tile at its sign-off power (15.9 mW, taken as 16), the SRAMs at the
specification's 4 and 3 mW and the top's cells at a default activity, fed at
the bump sites; the sign-off's own drop check needs the workload and was not
run. Figures that rest on the SRAMs' typical-only views are estimates. Not
run here: the groups that need the workload, equivalence and the decks.

.. image:: 108-top-final.png
