Views 2: hand-off views with their wires, read back
===================================================

Since commit 9b5de28 each Liberty view is written after the extraction has
been read back into the timer (runs/115-top-views-with-wires.rst gives the
cause). ``make views`` wrote the tile's views from its database of run 008
and the top's from run 115, and ``make readback`` timed each level from its
views alone, each mode at SS, TT and FF, in sessions of their own. The flat
side of ``make port-arcs`` and ``make flat-timing`` read the quick sign-off
of run 115 (build/so/quick-115) and the tile's sign-off at the default seed
(build/so/tile-s0).

Read-back
---------

The netlist, LEF and Liberty of each level agree on every port (744 at the
tile, 551 at the top), and each SDC was read without a warning. Only
drivers without a load lack parasitics (475 at the top). Both levels leave
``rst_n`` and ``reg_rst_n`` without an input delay, bounded by maximum
delays only, as in the sign-off.

==================  ==================  =============================
Worst slack (ps)    read back           sign-off
==================  ==================  =============================
top, func, SS       setup +2.7          setup +17.1 (quick, run 115)
top, func, FF       hold +15.0          hold +14.5 (quick, run 115)
top, shift, SS      setup +5102.3       not compared
tile, func, SS      setup +37.9         setup +50.6 (run 008)
tile, func, FF      hold +9.4           hold +8.7 (run 008)
==================  ==================  =============================

The top's worst read-back path is a tile's scan output to ``scan_out[15]``
in the func mode, against the result budget of 445 ps that the func mode
gives the scan outputs. The sign-off's func setup report of the same
layout names no scan output, and why its worst slack differs on that path
was not found. In the shift mode, in which the scan outputs are used, the
read-back gives +5102.3 ps. The read-back's worst func path among the
functional ports alone was not taken. The two sessions
pick reference registers 0.13 ps apart (``u_sequencer.pass_count[1]`` in
the views' SDC, ``u_statistics.u_rsqrt.norm_exponent[4]`` in the
sign-off's), so the reference does not explain the gap. The tile's 12.7 ps
is the difference between the layout tool's timer and the sign-off's, as in
the first read-back.

Liberty against flat timing
---------------------------

``make port-arcs`` times the top's model and the flat design under the same
constraints (clock on its pin, zero delay at the ports, 5 fF loads). The
widest difference of each group, model less flat, in ps of slack::

    group            SS setup  SS hold   FF setup  FF hold
    act inputs       -16.8     +17.8     -11.2     +11.9
    wgt inputs       -15.7     +17.2     -11.5     +12.4
    res_ready        -10.5     +9.6      -8.8      +8.1
    act/wgt_ready    +52.3     +31.3     +36.1     +15.9
    res outputs      +36.5     +25.7     +25.2     +13.3

At the inputs the model is within 18 ps of flat timing and pessimistic in
setup. At the outputs it gives up to 52 ps more setup slack than flat
timing. The views of run 113, without wires, were off by up to 171 ps at
the inputs and 333 ps at the outputs (runs/views-1.rst).

Not checked
-----------

As in the first read-back, the LEF abstracts were not compared with the
layouts, the GDS view was not run through DRC or LVS here, and TT was not
timed flat. The outputs' model error was not traced to its cause.
