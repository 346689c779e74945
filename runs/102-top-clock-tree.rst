Top clock tree: trunk length and region balance
===============================================

The first tree on the real netlist repeated the trunk every 60 um: eleven
buffers from the pin to a tile clock pin, each about 31 ps at the slow corner,
while the wires between them cost only 3 to 7 ps::

    clk_trunk_0   BUFx24  in   42.4 out   73.7
    ...
    clk_pair_0_west       in  299.6 out  331.8
    u_tile_0_0/clk      335.4

The trunk now has an entry buffer and one buffer a corner (200 um steps), and
a second root buffer beside the H-tree root feeds the region branches, so the
root net carries only the two spines. The tile pins arrive at 297.6 ps, all 16
within 0.3 ps. With the tile's clock tree path of about 146 ps from its slow
Liberty, the tile registers stand at 443 ps, the target for the top's own.

The leaf trees of the regions came out close to that target unaided; each
region short by more than 10 ps gets delay buffers beside the first buffer of
its branch, sized from a trial of four. The 64 small statistics clock gates
(19 registers each) were left at the leaves of the south tree and clocked
their registers up to 89 ps late; moving them a level up was possible for
only 3, since the nets above already drove registers. They now have a branch
of their own, balanced like the regions.

==============  ==================  ==================  ==================
Branch          first tree          four-buffer trunk   gates' own branch
==============  ==================  ==================  ==================
tile pins       339.7 ps            297.6 ps            297.6 ps
north           518.2 ps            438.2 ps            455.9 ps
west            506.9 ps            467.2 ps            472.6 ps
south           479.0 ps            458.7 ps            458.0 ps
small gates     --                  up to 89 late       455.9 ps
==============  ==================  ==================  ==================

Figures are placement estimates at the slow corner, with the tile's early
hand-off views. The own clock check on the same layout read an insertion
delay of 532 ps and a spread of 121 ps from the earliest to the latest
register, over the 100 ps target; the spread is judged again on the routed,
extracted layout.
