Flat 1: the flat hold figure of run 122 at one full adder
=========================================================

Flat timing of top run 122 reads hold at FF at +0.6 ps into the statistics
register ``u_statistics.latest_sumsq[31]``, where the sign-off reads
+17.5 ps on the same path. Records 116 found the whole difference at one
full adder, ``_52280_`` (FAx1), whose CON output flat timing times at 9.0 ps
and OpenSTA at 24.2 ps, and left open which reading is right.

The path was timed again in the layout tool on the flat design of the
release sign-off runs (flow/stages/flat_design.tcl, FF, func mode), once as
the flow times it and once with the layout tool's timing of inputs that
switch together turned off, so that each input of a gate is timed alone,
as OpenSTA and the Liberty tables time it. The excerpts and the setting's
name are in tools/logs/gemm_top-joint-inputs.rst.

=======================================  ==========  ========  ==========
Reading                                  CON delay   CON slew  hold slack
=======================================  ==========  ========  ==========
flat timing, as the flow runs it         8.99 ps     14.91 ps  +0.64 ps
flat timing, inputs timed one by one     24.17 ps    45.37 ps  +17.47 ps
OpenSTA on the sign-off's database       24.00 ps    45.34 ps
sign-off                                                       +17.5 ps
=======================================  ==========  ========  ==========

With inputs timed one by one the layout tool reads the sign-off's figure to
0.03 ps; the whole difference is that model. The adder's Liberty arcs from
CI falling to CON rising lie between 29.3 and 30.2 ps at this slew and
load; the 8.99 ps is the layout tool's speed-up for an edge that other
inputs of the gate help make. The launching register drives CI alone, and
no path from it runs through A or B, so the speed-up assumes that a
transition on A or B, from other registers, falls in the same window.
Whether such transitions can coincide is settled in the next section.

What this settles: both readings are of the same layout and extraction and
differ only in how a gate's simultaneous input transitions are timed. The
sign-off's timer, like single-input tables, leaves that effect out; flat
timing applies it and is the more pessimistic of the two, and the block
meets hold under both. The margin under the pessimistic reading stays
thin (+0.6 ps) and stays listed.

Can the adder's inputs switch together?
---------------------------------------

The three inputs were traced in flat timing of the same layouts at FF in
the func mode (sign-off runs of both levels at commit f6fb0f3 with
``--only parasitics``; excerpt in tools/logs/gemm_top-joint-inputs.rst).
CI and B are bit 30 of the statistics' two squares, ``square_value[0][30]``
and ``square_value[1][30]``; A comes from the running sum
``ring_sumsq[0][30]`` behind the ``square_first`` select:

=====  =================================  =============  ===============
input  driving register                   clock arrival  earliest at pin
=====  =================================  =============  ===============
CI     ``u_statistics.square_value[0]``   287.81 ps      320.83 ps, fall
B      ``u_statistics.square_value[1]``   287.80 ps      323.15 ps, fall
A      ``u_statistics.ring_sumsq[0]``     306.05 ps      352.47 ps, rise
=====  =================================  =============  ===============

CI and B fall 2.3 ps apart, from registers under one clock arrival; each
is sped up by the other (CON 8.83 ps from CI, 10.85 ps from B, hold +0.64
and +4.98 ps).

Functionally, the two edges can coincide. In the RTL of the statistics
unit the squares are ``in_value[i] * in_value[i]`` of the two INT16 values
of a drained pair, kept as 31 bits, and bit 30 is 1 only for the value
-32768, whose square is 2^30. The drain select saturates each requantized
value to -32768 at the low end, and the value and square registers load
every cycle without an enable. A pair whose two values both saturate low,
followed by a pair in which neither does, makes CI and B fall at the same
edge, and CON then rises whatever A holds. The joint-input reading of flat
timing, +0.6 ps, is therefore the one that describes the worst case of
this path; the sign-off's +17.5 ps leaves the effect out. Hold is met
under it. Whether the benches drive such a pair was not checked; the
argument rests on the RTL alone.
