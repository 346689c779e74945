Run 110: repair price and port hold margin; clock skew found
============================================================

Changes: the top's repair prices a period percent at 10% of area (commit
49341b8), and the layout mode repairs the operand and result inputs to
20 ps more hold (ea0819f). The quick sign-off (build/so_quick_top2) passed::

    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    figures: period_ns=0.889 setup_slack_ns=0.016927 hold_slack_ns=0.011841

The own clock check on its parasitics failed the skew target::

    CHECK top_clock FAIL: slow: insertion 543.1 ps, skew 112.7 ps
          (u_normalize.word_block_last$_DFF_P_/CLK to u_buffer.buf_rd_data[23]$_SDFF_PP0_/CLK)

Registers grouped by clock source showed two early groups: the 100
registers behind u_normalize.u_word_gate at 396 to 408 ps and the 1,048
behind u_statistics.u_ring_gate at 417 to 421 ps, against 453 to 509 ps for
the rest. Both gates hang on the input of the south region's first buffer,
and the balance chain and the routed round's delay buffers were inserted
behind them, so they skipped the region's delay. Fixed in run 111.
