Top routing: SRAM edges, the 64x256 pins and the outline
========================================================

The first detailed route of the real top netlist ended with four metal
spacing markers, all between the 64x256 SRAM and its neighbour, whose M1 to
M4 obstructions stood 14 nm apart::

    violation type: Metal Spacing
        srcs: inst:u_buffer.u_sram_1_0.u_sram inst:u_normalize.u_sram.u_sram
        bbox = (222.4660, 2.1600) - (222.4800, 48.9600) on Layer M1

The floorplan now keeps every SRAM at least 0.1 um from the next. The route
after that left two shorts on M4 just west of the 64x256 SRAM, whose pins take
every M4 track of its west edge, and the extraction refused the layout::

    [ERROR RCX-0577] 4 faults of the layout; no parasitics are kept.

A soft placement blockage beside the pins did not keep cells out (577 stood in
it after repair), so the rows now stop 2.16 um short of the SRAM, and no cell
stands there. Three end-of-line markers remained: a repair buffer's net that
crosses the SRAM on M6 came up to M6 through the track of a pin, beside the
pin's stub::

    NEW M4 ( 188433 4428 ) ( 188604 * )
    NEW M5 ( 188604 4428 ) ( * 4560 )
    NEW M6 ( 188604 4560 ) ( 190044 * )

Routing those nets again twice did not move them. M6 is now closed over the
strip and 1 um into the SRAM, so nets that cross the SRAM climb to M6 west of
the strip, and the route closed with no marker.

The same run widened the bands round the array (west 8.64, north 8.1, east
2.7 and drain band 13.5 um) and the SRAM pair channels (12.96 um), to bring
the flat utilization from 56.7% to the specification's 54%.

=================  ===============  ===============  ===============  ===============
Run                first route      SRAMs apart      rows cut, bands  M6 closed
=================  ===============  ===============  ===============  ===============
core               310.7 x 398.5    310.7 x 398.5    314.9 x 409.3    314.9 x 409.3
router markers     4 (spacing)      2 (shorts)       3 (end of line)  0
cells of the top   56,065           55,990           55,687           55,884
flat utilization   56.7%            56.5%            54.6%            54.6%
=================  ===============  ===============  ===============  ===============

The core is in um. Timing moved with the constraint changes between these
runs and is recorded with them (runs 104 and 105).
