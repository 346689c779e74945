Hold cells and margin
=====================

In run 003 hold repair still placed 953 BUFx2 cells, most of them on
endpoints that met hold by less than the 10 ps margin: the drain shift and
scan paths at the fast corner, and the drain outputs. The platform bars every
``*xp*`` cell, the HB delay cells among them, so hold repair had only plain
buffers.

Two changes followed. The HB1xp67 to HB4xp67 delay cells were freed for hold
repair alone (0.058 um2 for HB1xp67 against 0.073 um2 for BUFx2, and more
delay), and the hold margin went from 10 ps to 5 ps. Hold inside a block can
read 4 to 6 ps worse in flat timing, so 5 ps is the least margin kept.

==============================  ==========  ==========
                                Run 003     Run 004
==============================  ==========  ==========
hold buffers after the tree     953         351
hold buffers on global routes   (not run)   312
utilization after the tree      60.4%       59.3%
final utilization               (not run)   59.6%
==============================  ==========  ==========

Run 004 was the first to reach GDS, with no overflow on global routes and no
violation from the router.
