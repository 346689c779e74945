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
Whether such transitions can coincide at this adder was not checked.

What this settles: both readings are of the same layout and extraction and
differ only in how a gate's simultaneous input transitions are timed. The
sign-off's timer, like single-input tables, leaves that effect out; flat
timing applies it and is the more pessimistic of the two, and the block
meets hold under both. The margin under the pessimistic reading stays
thin (+0.6 ps) and stays listed.
