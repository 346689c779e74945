Views 6: the top's Liberty model at the activation inputs, arc by arc
=====================================================================

``make port-arcs`` on the views of run 122 (runs/views-5.rst) found the
top's Liberty model optimistic in hold at the activation inputs by up to
23.3 ps at SS, against flat timing, and pessimistic in setup by about as
much. This record traces the widest port, ``act_data[5]``, through three
timings of the same path at SS, each with the port at zero delay from
``clk``:

* the model: the port-arcs shell around one instance of
  ``gemm_top_SS.lib``;
* the views session: the session that writes that model, on the layout
  database of run 122 with the layout tool's own extraction read back,
  reporting the path before the model is written;
* flat timing: both levels' netlists of the release runs with the
  sign-off's own extraction of each (flow/stages/flat_design.tcl).

The three sessions were run from scratch scripts that load each side as
``flow/stages/port_arcs.tcl`` and ``flow/stages/views.tcl`` do and then
print ``report_checks -format full_clock_expanded`` from the port; the
scripts are not part of the flow.

Hold at SS, the register ``u_act_fifo.entry[1][5]`` in every timing::

                            model    views session   flat timing
    data arrival              -          143.9          141.7
    clock at the flop's pin   -          491.2          512.4
    library hold              -           -6.9           -7.0
    hold requirement
      less arrival          340.4        340.4          363.7

The views session reads the SDC in the layout mode, whose hold uncertainty
is 15 ps; the session's figure is given without it (355.4 ps with it), as
the model is written without clock uncertainty and the flat side applies
none. Both sides apply the SDC's 5% derates. The model equals its session
to 0.1 ps: all 23.3 ps lie between the views session and flat timing.

The 23.3 ps are almost all in the clock. In flat timing the data arrives
2.2 ps earlier and the clock reaches the flop 21.2 ps later, and the gap
opens in the west branch's lower levels: 4.7 ps up to
``clk_west_1``, 8.8 ps after ``clkbuf_0_clk_west_1_net``, 11.2, 19.9 and
21.2 ps after the next three levels. The two extractions differ there:

* the net driven by ``clkbuf_2_0_0_clk_west_1_net`` has 17.2 fF (163
  coupling capacitors, 42 resistors, 1,909 ohm) in the layout tool's
  extraction and 20.1 fF (78 coupling capacitors, 12 resistors, 1,918 ohm)
  in the sign-off's; the net driven by ``clk_west_1`` 12.7 fF against
  14.3 fF. Resistance agrees, capacitance is 13 to 17% higher at sign-off.
* over the whole top the layout tool extracts 45,324 nets with 339,103
  coupling capacitors, the sign-off 45,800 nets with 486,438, both from the
  kit's one rules file.
* via resistance is not the cause: the views session run again with the
  kit's via resistances set on the cut layers before its extraction gave
  every figure of the path unchanged to 0.1 ps.

* the database is not the cause either: the layout tool's extraction of
  run 122's DEF, read with the same LEFs as the sign-off reads it, gave
  45,324 nets and 346,314 coupling capacitors, as from the database.

The difference therefore lies between the two extraction programs, on the
same geometry and rules file; which of their settings makes the sign-off's
heavier on these nets was not found.

What follows: the top's Liberty model and SPEF carry the layout tool's
extraction, and on this branch that reads the clock 21 ps early at SS. An
integrator who closes hold at the activation inputs on the model alone
should keep the 23 ps in hand that the integration notes give. The top's
own sign-off and flat timing both use the sign-off's extraction and are
not affected. The tile's views carry the layout tool's extraction as well;
flat timing, which reads the tile through the sign-off's extraction, is
the check on them at the top (hold +0.6 ps at FF on run 122, at a
statistics register in the top's own logic).
