Hold round on extracted wires
=============================

Run 005 signed off with 4.6 ps of hold at the fast corner, on the drain shift
and scan paths between neighbouring elements::

    hold/func/FF  0.00455 ns, g_row[2].g_col[6].u_element/drain[14]$_DFF_P_/QN
                  to g_row[2].g_col[7].u_element/drain[1]$_DFF_P_/SI

Hold inside a hardened block can read 4 to 6 ps worse in the top's flat
timing than in the block alone, so 4.6 ps left too little. Raising the hold
margin of every repair would have padded the input and output paths as well,
which the port budgets already cover. The tile's ECO script instead extracts
the routed wires, pads the endpoints under 8 ps with delay cells and routes
the touched nets again, before fill.

======================================  ==========  ==========
                                        Run 005     Run 006
======================================  ==========  ==========
hold slack, flow, extracted             4.4 ps      8.1 ps
sign-off hold, FF                       4.6 ps      9.4 ps
sign-off hold, SS                       7.2 ps      16.3 ps
sign-off setup, SS                      36.6 ps     36.6 ps
delay cells added by the round          0           283
utilization                             60.0%       60.3%
cells                                   20,858      21,141
router violations                       0           0
======================================  ==========  ==========

The same run gave the first power and drop figures (``--only
slack,electrical,power,ir``): 15.9 mW at TT on the tile bench's workload, and
a static drop of 0.33% on VDD and 0.28% on VSS from the M6 pins, against the
tile's share of 1.0%. Two builds of the flow from the same inputs gave the
same DEF at every stage.
