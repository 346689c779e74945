Scan enable over one cycle in the layout mode
=============================================

The first full-size run of the tile reached the clock tree with 61.6% of the
core filled, against 60% planned. Setup repair after the tree had added 840
buffers and hold repair 1,139.

The worst setup paths before repair all ran from ``scan_en`` to the SE pins of
the clock gates::

    562.0  753.5 ^ input external delay
    ...
   19.3  936.0 ^ g_row[3].g_col[7].u_element/u_step_gate.u_icg/SE (ICGx1_ASAP7_75t_L)
  -60.4  889.4   library setup time
         -46.7   slack (VIOLATED)

The layout mode leaves ``scan_en`` free so that the scan paths get hold
repair, and it had the same 562 ps input delay as the data ports. A clock gate
is clocked about 100 ps ahead of its registers and has 60 ps of setup on SE,
so a buffer tree to 3,800 SE pins could not meet one cycle. The enable changes
only between shift and capture while the clock is held, and both sign-off
modes hold it by case analysis, so this timing was never needed. The layout
and synthesis modes now give ``scan_en`` an input delay of 0.

======================  ==========  ==========
After the tree          Run 001     Run 002
======================  ==========  ==========
setup buffers           840         75
hold buffers            1,139       1,146
utilization             61.6%       60.5%
======================  ==========  ==========

Hold repair was left as it was; run 002 looked at it.
