Full tile by make, first sign-off timing
========================================

Run 005 built the tile from the RTL by ``make final`` and ``make views`` with
the committed flow, after the RTL had gone to 116 flops per element (3,718 in
the tile). It reached GDS in under two minutes of layout.

================================  ============  ===============
Figure                            Flow          Sign-off
================================  ============  ===============
setup slack, SS                   60.2 ps       36.6 ps
worst setup path, SS              acc loop      mtag[0] to acc[18]
hold slack                        4.4 ps        4.6 ps (FF, drain to SI)
hold slack at an input, SS                      7.2 ps (wgt_in[59])
output hold, FF                                 28.1 ps (act_out[4])
utilization                       60.0%
cells                             20,858
SLVT share                        6.0%
insertion delay, SS               113 to 151 ps
skew, SS (with derates)           38 ps
================================  ============  ===============

``signoff run signoff/gemm_tile.toml --only slack,electrical`` passed all 30
slack items and 13 electrical items in both modes at SS, TT and FF. The flow's
own extraction read setup 24 ps better than sign-off's. The early run on the
placed DEF passed lock, placement (taps), sdc, constrained and exceptions.

The worst hold at the fast corner, 4.6 ps, sits on the drain shift and scan
paths inside the tile, which flat timing at the top can read a few ps worse.
It is open whether the 5 ps margin is enough there; the top's flat timing
will tell.

The project's own checks passed on this layout (the element grid check, added
with run 006, holds 97.5% of the worst element's cells in its own grid cell),
and each was run once on a bad input, where it failed:

==============  ==========================================  =========================================
Check           Bad input                                   Result
==============  ==========================================  =========================================
utilization     the placed DEF, before the tree             FAIL 57.8%
pins            act_out[0] moved to y = 30 um               FAIL not level with act_in[0]
layers          one signal wire moved from M5 to M7         FAIL routed on M7
clock_tree      the placed DEF, without a tree              FAIL insertion delay of 716 ps at slow
vt_share        every LVT cell renamed to SLVT              FAIL flops or clock buffers in SLVT
scan_chains     the floorplan, before stitching             FAIL chain 0 ends after 0 flops
element_grid    the floorplan, before placement             FAIL 0.0% of an element in its grid cell
==============  ==========================================  =========================================

The picture ``005-tile-final.png`` shows the routed tile without its signal
wires: the M6 straps across, the M5 straps down and the pins on all four
edges.
