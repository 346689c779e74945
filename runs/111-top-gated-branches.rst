Run 111: gated branches behind the balance delay
================================================

Change: the delay chains of the clock balance and of the routed round move
the clock gates on the first buffer's input along with it, and the branch
latency counts their registers (commit d501583). Clock branches after the
balance: tiles 494.4 ps, west 492.2, south 481.0, south gates 473.4 against
a target of 486.4 ps. On the quick sign-off's parasitics (build/so_quick_top3)::

    CHECK top_clock PASS: slow: insertion 523.5 ps, skew 51.7 ps, neighbouring tiles 13.5 ps;
          fast: insertion 338.1 ps, skew 28.7 ps, neighbouring tiles 9.4 ps

Skew fell from 112.7 to 51.7 ps. Setup then failed on input paths::

    fail setup/func/SS: -0.014172 ns, wgt_valid to u_sequencer.blocks_left[12]$_SDFFE_PP0P_/D;
         31 of 21947 endpoints miss

The sign-off's SS reference register for wgt_valid (a statistics register
at 500 ps, late) lay 76 ps after the capturing register's early arrival,
while the layout session read +8 ps after its round. The same per-corner
cause as the hold of run 109, on setup: run 112 repairs the operand and
result ports to 25 ps more setup.
