Synthesis in LVT first
======================

The tile's first synthesis read the LVT and SLVT views together. Once the RTL
had settled at 116 flops an element, synthesis was compared four ways, all at
medium effort against the 889 ps clock (figures from the synthesis tool's own estimate of
the layout):

=====================  ========  ============  ===========  ==========
Synthesis              Cells     Area (um2)    Estimate     SLVT cells
=====================  ========  ============  ===========  ==========
LVT, flat              17,336    2,570         +8 ps        0
LVT and SLVT, flat     17,194    2,558         +5 ps        989
LVT, elements kept     18,838    2,626         +10 ps       0
LVT and SLVT, kept     18,742    2,612         +1 ps        1,696
=====================  ========  ============  ===========  ==========

The elements stay modules, so that the layout can guide their cells into the
4 x 8 grid by name. With them kept, LVT alone already meets the clock by the
estimate, and the SLVT cells that the mixed synthesis chose bought nothing.
The tile is now synthesized with the SLVT views read but barred, and the
layout's repair may still use SLVT where a path needs it.

======================================  ==========  ==========
                                        Run 006     Run 008
======================================  ==========  ==========
synthesis                               L and SL    L
sign-off setup, SS (acc loop)           36.6 ps     50.6 ps
sign-off hold, FF                       9.4 ps      8.7 ps
SLVT share after layout                 6.0%        1.0%
leakage at TT                           0.028 mW    0.024 mW
power at TT                             15.9 mW     15.9 mW
static drop, VDD                        0.33%       0.35%
utilization                             60.3%       60.3%
cells                                   21,141      21,050
insertion delay, SS                     113-151 ps  114-149 ps
======================================  ==========  ==========

The routed netlist of run 008 proves equivalent to the RTL (``make equiv``,
12 s), and all seven of the project's own checks pass on it. Sign-off of
slack, electrical, placement, routing, clocks, power, ir, grid, parasitics,
corners, drc, lvs, sdc, constrained and exceptions passed on this layout. The
function checks (bench, coverage, mutants, gatesim) and the logic checks
(equiv, rtl, structure, crossings) were not run on it, and wait for the next
whole run.
