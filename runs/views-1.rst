Views 1: hand-off views of both levels, read back
=================================================

``make views`` wrote the views of the tile from its database of run 008 and
of the top from run 113, and ``make flat-timing`` wrote the top's flat-timing
report from the two levels' sign-off runs (top: the passing run of run 113;
tile: a passing run of run 008's layout, finished 2026-12-23 16:07 UTC). The
layouts, the netlists and the tile's Liberty, LEF and GDS kept their
checksums from before the work. The Liberty views were not rewritten, and a
tile model written again at SS came out byte for byte the same.
``make readback`` then timed each level from its views alone, each mode at
SS, TT and FF.

GDS
---

The top's final GDS already holds the tile. Its cell ``gemm_tile`` has the
same set of shapes as the tile's own GDS in all 89 of that file's cells, and
is placed 16 times. The two SRAM cells are empty, so the SRAMs are black
boxes in the GDS. The merge read the kit's cells and vias both from the
kit's GDS and from the tile's, and 115 of the 213 cells of the top's GDS hold
every shape twice. The geometry is the same, and the sign-off's DRC and LVS
passed on this file, but a merge that took those cells once would give a
smaller file. The view is a copy of the signed file.

SDC
---

The func mode refers its port budgets to the register whose clock arrival
is nearest the mean at the corner, and picks it as the SDC is read. The old
hand-off SDC was written at SS before the extracted wires reached the timer,
which saw a mean arrival of 283 ps at the top instead of 453 ps. Its
reference register, ``u_wgt_fifo.entry[0][40]``, arrives 8.4 ps after the
mean once the wires are counted. Each mode's SDC is now written for each
corner after the extraction has reached the timer, because the reference
register also moves between corners (the tile's lies in element (2,4) at SS,
(1,0) at TT and (3,7) at FF). The written SDC sources and reads no file, and
names only the netlist's objects and the kit's ``BUFx4_ASAP7_75t_R`` as the
ports' driving cell.

===========================  =========================  ==========================
Top, func, SS                old SDC                    new SDC
===========================  =========================  ==========================
mean arrival when written    283.3 ps                   452.7 ps
reference register           u_wgt_fifo.entry[0][40]    u_statistics.g_set[1].
                                                        g_row[5].mean_entry[3]
its arrival with the wires   461.1 ps                   452.7 ps
===========================  =========================  ==========================

Liberty
-------

Both levels' Liberty models were written from a session in which the
extraction had not reached the timer, so they carry no wire delay. Writing
the tile's SS model again with the wires handed to the timer moves its clock
tree path from 136.5 to 167.3 ps, clock-to-output arcs by up to 197 ps at
some table points, setup by up to 68 ps and hold by up to 39 ps. The
models were also written in the layout mode, in which ``scan_en`` is free.
``make port-arcs`` times the top's model and the flat design under the same
constraints (clock on its pin, zero delay at the ports, 5 fF loads) and
gives the model's error at the operand and result ports. The second column
uses a model written from the same database with the wires, which was not
committed::

    group            committed model (SS)   model with wires (SS)
                     setup     hold         setup     hold
    act inputs       -123.9    +140.9       -20.8     +22.3
    wgt inputs       -171.3    +193.5       -19.5     +21.3
    res_ready        -168.7    +181.9       -10.6     +9.2
    act/wgt_ready    +333.3    -260.9       +47.9     +24.6
    res outputs      +247.7    -184.4       +35.1     +22.4

The figures are the widest difference of each group, model less flat, in
ps of slack. At FF the committed model is off by up to 131 ps at the inputs
and 233 ps at the outputs, and the model with wires by 16 and 34 ps. The
committed top model is thus pessimistic by 80 to 170 ps of setup at the
inputs and optimistic by 170 to 330 ps of setup at the outputs. The rest
of the difference with wires is about the 5% derate of the flat side. The
tile's model feeds the top's synthesis and sign-off, so it can change only
with a new top netlist. The flat-timing check and report, which time the
tile's netlist, are not affected. Commit 9b5de28, made while this record
was written, reads the extracted wires back before each view is written, so
views written from then on differ from the ones measured here.

Read-back
---------

The netlist, LEF and Liberty of each level agree on every port (744 at the
tile, 551 at the top). Each SDC was read without a warning. Only nets
without a load lack parasitics (97 at the tile, 471 at the top, unused carry
outputs and ties). The top's shift mode leaves the 16 tiles' ``rst_n`` pins
unconstrained, where the tile's model has setup and hold checks on
``rst_n``, and both levels have ``rst_n`` and ``reg_rst_n`` without an input
delay, bounded by maximum delays only.

==================  ==================  ==================
Worst slack (ps)    read back           sign-off
==================  ==================  ==================
top, func, SS       setup +9.3          setup +8.0
top, func, FF       hold +14.7          hold +14.4
top, shift, SS      setup +5116.0       setup +5125.7
tile, func, SS      setup +37.9         setup +50.6
tile, func, FF      hold +9.4           hold +8.7
==================  ==================  ==================

The top agrees within 1.3 ps. The tile reads 12.7 ps less setup slack. On
the tile's netlist and SDC the layout tool's timer gave +41.5 ps and
OpenROAD's timer +50.6 ps with the sign-off run's SPEF, and +37.9 and
+46.5 ps with the views' SPEF. About 9 ps is the timers' difference and
4 ps the extraction's.

Flat timing
-----------

Both modes at SS and FF (excerpt in runs/excerpts/gemm_top-flat-timing.txt):

=====================================  ================  ================
Flat timing, func                      SS                FF
=====================================  ================  ================
setup, register to register            +7.7 ps           +303.5 ps
hold, register to register             +26.9 ps          +8.7 ps
setup, through a tile port             +173.3 ps         +469.2 ps
hold, through a tile port              +78.1 ps          +32.1 ps
accumulate loop, setup                 +85.3 ps          +444.9 ps
accumulate loop, hold                  +93.0 ps          +41.1 ps
insertion delay, any register          544.7 ps          353.5 ps
skew across the block                  75.3 ps           47.4 ps
skew within a tile, largest            10.7 ps           8.8 ps
neighbouring tiles, mean difference    13.3 ps           8.7 ps
neighbouring tiles, widest pair        24.0 ps           17.5 ps
=====================================  ================  ================

The shift mode's hold slack is the func mode's. The own clock check of
run 113 gave 522.0 ps of insertion and 55.6 ps of skew at SS, because it
takes the tiles' trees from their Liberty model, which lacks the wires.
Flat timing gives 22.7 ps more insertion and 19.7 ps more skew, still within
the targets of 595 ps and 100 ps.

Scan
----

The scan views trace 4 chains of 928 to 932 flops in the tile, and 20 in
the top: chains 0 to 15 of 3,712 to 3,728 flops through four tiles each,
chains 16 to 18 of 2,556 or 2,557 of the top's own flops, and chain 19 of
102 reg_clk flops. Chains 16 and 17 invert. The tile's lengths and end
registers match its stitching report.

Bad inputs
----------

The read-back failed on an SDC with a port that the netlist lacks, and on a
SPEF without the net of ``act_in[0]``. The top's scan view failed when one
of the tile's chains was missing from the tile's view, and flat timing
failed at once on a missing sign-off run.

Not checked
-----------

The LEF abstracts were not compared with the layouts, and the GDS view was
not run through DRC or LVS here. The SPEF views were compared with the
sign-off's extraction only through the tile's slack. TT was read back but not
timed flat, and the register clock's insertion delay was not reported. The
scan view was not simulated (``make scan-shift`` does that on the netlists).
Paths at the SRAMs rest on their typical-only model and are estimates. The
top's ``make views`` runs were made with the layouts held (make's ``-o``),
because a change to the tools' make include since the last build marks
every layout stage of both levels out of date.
