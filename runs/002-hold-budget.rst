Hold at the tile's inputs
=========================

With the scan enable mended, run 002 still needed 1,146 hold buffers. Before
repair the worst hold paths were all inputs into the north row's weight
registers, at the slow corner as much as at the fast one::

   0.1  160.2 ^ g_row[0].g_col[0].u_element/acc[0]$_DFF_P_/CLK (reference pin, early)
   0.0  160.2 v input external delay
  19.9  180.8 v input367/Y (BUFx2_ASAP7_75t_L)
   0.9  191.1 ^ g_row[0].g_col[0].u_element/w[5]$_DFF_P_/CLK (capture, late)
   8.0  199.1   clock uncertainty
   6.1  205.2   library hold time
       -24.4   slack (VIOLATED)

The port budgets count from the mean clock arrival, through a reference pin.
The 5% derates then put the reference early and the capture late, about
30 ps apart on a 180 ps tree, with no common path to credit, so every input
with a hold delay of 0 ps needed about 25 ps of cells. The outputs had more
than 100 ps to spare on the same check, because they leave a register
through an inverter and a port buffer.

The hold part of the hop budget was therefore moved to the outputs: an
output -min of -40 ps and an input -min of 28 ps, whose derivation stands in
the SDC. The hop between two tiles keeps the same total, with 20 ps of skew
between them.

======================================  ==========  ==========
After the tree                          Run 002     Run 003
======================================  ==========  ==========
hold WNS before repair                  -24.4 ps    -11.8 ps
hold TNS before repair                  -2,410 ps   -619 ps
hold buffers                            1,146       953
utilization                             60.5%       60.4%
======================================  ==========  ==========

The buffers that were left came from the 10 ps hold margin and from BUFx2
being the smallest hold cell; run 003 dealt with those.
