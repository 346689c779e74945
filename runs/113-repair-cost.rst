Run 113: where the top's repair cells go
========================================

The signed top layout of run 113 (commit 5222f6f) holds 59,737 standard
cells, against 29,307 from synthesis. The tile of run 008 holds 21,050
against 18,838. Two reports on the saved databases account for the
difference. ``make cell-kinds BLOCK=LEVEL`` sorts every instance of a
level's final database by kind (flow/reports/cell_kinds.tcl), and ``make
hold-paths BLOCK=gemm_top`` traces every delay cell to the hold path that
it serves, one corner a session (flow/reports/hold_paths.tcl). Neither
changes a layout. The final DEF, GDS, netlist and database of both levels
and the tile's three Liberty files had the same checksums before and after
the reports ran.

Cell kinds
----------

A cell's kind follows from its master (class, name, sequential flag), from
the clock network, which is traced from the clock ports through buffers and
clock gates, and, for cells that the layout added, from the name prefix
that each repair step gives its cells. Every HB delay cell counts as a hold
cell, because only hold repair may place them. Port and repair buffers that
hold repair later resized into delay cells are counted apart. The totals
equal the database's instance count, and the standard-cell subtotal equals
the flow's own cell count. The synthesized netlist is flattened and
compared by name with the database: at the top 29,008 of the 29,307
synthesized cells remain (5,004 of them resized or set to SLVT, 7,772
swapped to scan flops) and 299 were taken out by repair. In the tile
18,734 of 18,838 remain (325 resized, 3,718 swapped) and 104 were taken
out.

gemm_top, run 113:

==================================================== ======== ==========
Kind                                                    Cells Area (um2)
==================================================== ======== ==========
clock tree buffers, scripted trunk and H-tree              33        9.2
clock balance delay buffers                                11        1.1
clock tree buffers, tree builder                          570       98.9
clock gates                                                95       24.9
scan flops                                               7772     2833.3
flops outside the chains                                    4        1.5
combinational logic, synthesized                        21135     2167.4
tie cells, synthesized                                      2        0.1
tie cells, split off by electrical repair                1029       45.0
hold delay cells                                        14655      949.3
port and repair buffers resized to delay cells            434       30.4
port buffers                                              149       11.5
slew, capacitance and long-wire buffers                 11120      994.4
setup repair buffers                                     2306      201.4
logic rebuilt by setup repair                             422       45.6
standard cells, the flow's count                        59737     7413.9
end caps                                                15524      452.7
well taps                                                1269       37.0
fillers                                                 25048      533.8
decaps                                                  74395    20027.4
hardened blocks and SRAMs                                  25    97822.5
instances in the database                              175998   126287.3
==================================================== ======== ==========

gemm_tile, run 008:

==================================================== ======== ==========
Kind                                                    Cells Area (um2)
==================================================== ======== ==========
clock tree buffers, tree builder                          285       47.8
clock gates                                                64       16.8
scan flops                                               3718     1355.2
combinational logic, synthesized                        14951     1519.7
tie cells, synthesized                                      1        0.0
hold delay cells                                         1031       63.0
port and repair buffers resized to delay cells            430       30.0
port buffers                                              313       23.3
slew, capacitance and long-wire buffers                   117       16.9
setup repair buffers                                       66        6.4
logic rebuilt by setup repair                              74        6.9
standard cells, the flow's count                        21050     3086.2
end caps                                                  532       15.5
well taps                                                 268        7.8
fillers                                                  9837      202.7
decaps                                                  10363     1845.9
instances in the database                               42050     5158.1
==================================================== ======== ==========

The top's 30,430 added cells are therefore 14,655 delay cells, 11,120
electrical repair buffers, 2,306 setup buffers and 422 cells of rebuilt
logic, 1,029 tie cells, 614 clock tree buffers and 149 port buffers, less
the 299 synthesized cells taken out. The tile grows by only 2,212 cells.

Paths that carry the delay cells
--------------------------------

For each delay cell (HB master, 15,089 at the top with the resized port
buffers) the report takes the worst hold path to every endpoint and the
worst from every input port, and keeps the path that would miss by most
without its delay cells. It also gives the slack that this path would keep
with all of its delay cells taken out. The sessions ran in the sign-off's
func mode and in the flow's layout mode, at SS and at FF, on the run's own
extraction. Lines from the func mode at FF give the cells, the paths, the
worst and median slack, the median delay of the delay cells on a path, and
the cells on paths that would keep 0 and 10 ps without them::

      760    320     17.2     37.1     63.3    103     61  register QN -> sram wd_in
     7276   5357     19.9     27.5     12.9   6399   3761  register QN -> register SI
     2861   1024     79.1     87.4    119.6      0      0  port wgt_data -> register D
     1038    454     79.1     88.4    100.4     21      0  port act_data -> register D
       74     74     51.9     54.4     10.4     74     74  tile wgt_out -> tile wgt_in
       53     53     52.2     55.8     11.1     53     53  tile drain_out -> tile drain_in
      642    256     70.8     79.4     44.0    642    642  register QN -> tile wgt_in

Grouped, with each cell placed by its layout-mode path at FF and counted
as spare when its path keeps the given slack at both FF and SS in the
func mode:

==============================  ======  =================  ==================  ===================
Group                           Cells   Spare at 0 ps      Spare at 10 ps      Cell delay, FF / SS
==============================  ======  =================  ==================  ===================
top scan chain hops (QN to SI)  7,276   6,406              3,772               13 / 25 ps
operand ports (act, wgt)        3,912   7                  7                   100 to 120 / 190 to 230 ps
top registers to tile inputs    1,248   1,245              1,094               44 to 59 / 85 to 115 ps
SRAM inputs                     1,012   103                64                  54 to 69 / 104 to 133 ps
internal top logic (to D)       883     727                653                 12 / 23 ps
register port                   302     71                 27                  52 to 137 ps (FF)
scan inputs and scan enable     243     (shift mode only)  (shift mode only)   256 to 593 ps (FF)
tile hops                       127     127                127                 10 to 11 / 20 ps
result port (res_ready)         76      76                 72                  48 / 90 ps
not on a candidate path         10
==============================  ======  =================  ==================  ===================

The top's own scan hops carry half of the delay cells. Each hop is a direct
wire from QN to SI between neighbouring flops, whose clocks share all but
the last buffers, so a hop has only about 10 ps of hold slack of its own at
FF (quartiles of 4, 10 and 15 ps). The flow repairs hold to 10 ps during
the clock and route stages and to 15 ps in the routed round, on every
endpoint, so nearly every hop takes a cell: 5,794 of the 7,276 sit on paths
that keep less than 15 ps without them. The sign-off asks for 0 ps, which
6,406 of these paths would keep at both corners.

The operand ports need their cells. The budget counts from a reference
register's clock, which the 5% derate takes early, while the capture
register's clock is taken late, with no common path to credit. At SS the
reference arrives at 430.9 ps and the capture at 490.6 ps
(wgt_data[17] into u_wgt_fifo.entry[3][17]). The paths still keep a median
of 87 ps at FF and 181 ps at SS beyond zero with cells of 120 and 231 ps,
so about 70% of their delay is more than the final clock needs. Of the wgt
port's 2,861 cells 767 were placed in the clock stage and the rest in the
route stage, whose routed round also delayed the north branch by two
buffers. The layout mode's 20 ps port margin is not what binds, since these
paths keep at least 59 ps in the layout mode at FF.

The tile hops cost 127 cells, all spare, since neighbouring tiles see their
clock within 7.6 ps at FF (own clock check of run 113). The top registers
driving the west and north tiles' inputs are spare in the func mode, but
in the layout mode, which adds 25 ps of hold uncertainty at the tile clock
pins for flat timing, only 788 of the 1,248 are at FF. The SRAM inputs
carry a median of 63 ps of delay cells at FF, for the SRAM model's hold
times with its 10% derate, and 909 of their 1,012 cells are needed.

The electrical repair buffers take as much area as the delay cells
(994 um2). The route stage's repair added 9,114 of them on 8,129 nets, of
which 7,988 were nets that enter or cross a hardened block and were
given faster transitions. By connectivity 2,932 stand on SRAM nets, 1,156 on tile
pins, 1,758 on the scan enable tree and scan paths and 4,185 between logic
cells.

Judgement
---------

No cause found is a fault of the floorplan, the clock tree or the
constraints that costs cells without need. The tile hops, which depend on
the floorplan's channels and the H-tree's skew, cost 127 cells. The port
and SRAM groups need their cells under the budgets that the sign-off
checks, and the layout mode's own port margins bind on at most 460 cells
at the tile inputs.

The saving that exists is area and power, from the repair margins applied
to every endpoint. About 6,400 delay cells on the top's scan hops and 730
in its internal logic would keep hold at both corners without them, about
460 um2, or 6% of the top's standard-cell area and 0.4 points of the flat
utilization (54.7%). The cell on each SI net switches with its flop's
functional output, so it costs power as well. This waits for a later
release, because the layout is frozen and both levels pass. The changes
then would be to keep the routed round's 15 ps margin at the ports, SRAM
and tile pins and repair the scan hops to the sign-off's margin, and to
order the chains after the tree.

Not checked
-----------

* The spare counts are estimates: every delay cell of a path is taken out
  at once, on unchanged wires, and no cell was removed and timed again.
  Partial removal on the port paths was not counted cell by cell.
* The shift mode was not judged for spare cells, so the scan input and
  scan enable groups stand as needed.
* Flat timing across the hierarchy was not run. The 25 ps allowance at the
  tile inputs was taken as the layout mode gives it.
* Why the operand paths were repaired beyond the final clock's need was
  not isolated between the earlier clock states and the layout session's
  choice of reference register.
* Power was not measured, and whether the sign-off's electrical limits
  need the edges that the over-block repair gave was not examined.
* The layout tool's timing reads an extraction only once it has been read
  back as parasitics, which the hold-path report does. The final stage's
  summary line (hold -21.6 ps in the layout mode) was taken without that
  step and does not describe the extracted wires.
