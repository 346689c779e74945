Top power grid: reaching the tile straps from M8
================================================

The top's M8 straps run east to west directly over the tiles' M6 supply
straps, so the two overlap along the whole tile width instead of crossing.
Asked to join M6 to M8, the grid generator made one via stack per overlap,
71.8 um long::

    in tile: via via6_7_71820_152_2_921_78_78 85644 313060 157464 313212

Its M7 landing is a strip across the whole tile at every tile strap, 18 per
tile, which closes M7 over the tiles for every north-to-south wire. Limiting
the columns of cuts shortened only the V7 array, not the M7 strip, and split
cuts left single-cut M7 pads of 0.0017 um2, under the layer's minimum area of
0.0022 um2.

The tile grid now has short M7 straps of 0.16 um, a VDD and VSS pair every
7.776 um, over each tile only. Each crosses the tile's M6 straps and the M8
straps, so every M8 strap meets every tile strap of its net in a stack at each
crossing, and M7 keeps about 93% of its tracks over the tiles.

==========================  =====================  =====================
Per tile strap              M6 to M8 directly      through M7 straps
==========================  =====================  =====================
via stacks                  1 (71.8 um long)       9 or 10
M7 over the tile            closed at each strap   8 of 121 tracks used
straps without a via        0 of 304               0 of 304
==========================  =====================  =====================

The floorplan lists every tile strap with its count of V6 cuts and stops on
one without any. With the M6 to M7 connection taken out it listed all 304
straps and stopped, as intended. The tile abstract was the early one from the
tile's floorplan; the listing has to be run again on the final abstract.
