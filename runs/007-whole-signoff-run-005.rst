Whole sign-off of run 005's layout
==================================

A whole ``signoff run`` of the tile on run 005's files (synthesized netlist,
routed DEF and GDS) ended::

    SIGNOFF FAIL gemm_tile (not signed off): 26 passed; failed: record;
    not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for gemm_tile: run once with --record, and commit it

Every check of the design passed: design, size, structure, equiv, rtl,
crossings, bench, coverage, mutants and gatesim on the function side;
placement, grid, routing, parasitics, corners, clocks, power, ir, drc and lvs
on the layout; slack, electrical, sdc, constrained and exceptions on timing.
The DRC deck ran on 36 of the die's 64 windows, and 13,110 markers in 11
rules that stock blocks break too were not judged.

==================  ==========
Figure              Value
==================  ==========
setup slack         36.6 ps
hold slack          4.6 ps
power (TT)          15.9 mW
die area            5,314 um2
cell area           3,073 um2
synthesized cells   18,742
==================  ==========

The only failure is the missing row of figures in ``runs/signoff.csv``,
which a whole run with ``--record`` writes. Run 006 has since raised hold to
9.4 ps, so that row is to be recorded on run 006's layout, not on this one.
