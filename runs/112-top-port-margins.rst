Run 112: operand and result ports repaired to a setup margin
============================================================

Change: in the layout mode the operand and result ports' maximum input and
output delays are 25 ps longer than the sign-off's (commit d7c5a85). The
routed round ended at setup +0.4 ps and hold +15.1 ps in the layout mode;
global routing left 13 tracks of overflow on 13 gcell edges and detailed
routing none (0 violations). The quick sign-off (build/so_quick_top4)::

    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    figures: period_ns=0.889 setup_slack_ns=0.007406 hold_slack_ns=0.01505

    CHECK top_clock PASS: slow: insertion 522.7 ps, skew 47.3 ps, neighbouring tiles 14.3 ps;
          fast: insertion 345.9 ps, skew 37.3 ps, neighbouring tiles 10.0 ps

This layout went to the whole sign-off run (runs/signoff-top-1.rst).
