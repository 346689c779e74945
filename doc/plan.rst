Thielsen-GEMM implementation plan
=================================

Thielsen-GEMM is an output-stationary INT8 matrix-multiply array with a
layer-norm epilogue, built for ASAP7 at 1.125 GHz. Sixteen identical tiles
of 4 x 8 elements form an array of 16 rows by 32 columns. Activations enter
on the west edge and move east, weights enter on the north edge and move
south, and every element accumulates one value of a 16 x 32 result block
over a pass of K products. At the end of a pass each accumulator is copied
into a drain register, and the drain registers shift the results south out
of the array while the next pass runs. The top level requantizes the
drained values to INT16, gathers per-row statistics, holds each row block in
one of two SRAM buffers and normalizes it into INT8 results, two per cycle.
The ports, registers and number formats are given in the interface
specification.

Levels and units
----------------

Two levels are hardened. The tile is hardened once and placed 16 times.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Placed
     - Contents
   * - gemm_tile
     - gemm_tile
     - 16 times
     - 4 x 8 gemm_element, clock gates, boundary registers, 4 scan chains
   * - gemm_top
     - gemm_top
     - once
     - 16 tiles as hardened blocks, the top units, 9 SRAMs

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Job
   * - gemm_element
     - tile
     - operand registers, Booth multiply stage, saturating accumulator, drain register
   * - gemm_tile
     - tile
     - 4 x 8 elements, registered step, drain shift and reset, clock gates
   * - gemm_input_fifo
     - top
     - four-entry queues for activations and weights
   * - gemm_sequencer
     - top
     - step, row tags, pass and block counters, drain schedule
   * - gemm_drain_select
     - top
     - column-pair select at the array's south edge, shift, rounding, INT16 saturation
   * - gemm_statistics
     - top
     - per-row sum and sum of squares, mean, variance, reciprocal square root
   * - gemm_buffer
     - top
     - ping-pong buffers over eight 256x128 SRAMs, cycle-by-cycle arbitration
   * - gemm_normalize
     - top
     - normalization, rounding, INT8 saturation, result queue, gamma and beta SRAM
   * - gemm_registers
     - top
     - control, status, configuration and counters in the compute domain
   * - gemm_register_port
     - top
     - four-phase request and acknowledge port, handshake into the compute domain
   * - wrappers
     - both
     - gemm_sram_256x128, gemm_sram_64x256, gemm_clock_gate, gemm_synchronizer,
       gemm_reset_synchronizer

The array size follows from ROWS_PER_TILE in gemm_pkg, which is 4 in this
build (R = 16 array rows). It is a package constant and not a parameter,
because a hardened block is instantiated without overrides.

Array
-----

An element has four register stages, all but the last enabled by the
array's step:

1. Operand registers hold the activation with its tags (valid, first, last)
   from the west and the weight from the north.
2. The multiply stage registers the radix-4 Booth partial products reduced to
   a carry-save pair, with the tags.
3. The accumulator takes the product on a valid first tag and the saturated
   sum otherwise. Its one-cycle loop holds a 3:2 compression, a 32-bit
   carry-propagate add, the saturation select and the clear.
4. The drain register copies the accumulator in the step after the last
   product of a pass, and otherwise shifts from the north when its column
   pair drains.

The tile registers its reset, step and drain shift once at its boundary.
While the registered reset is low the valid bits, the copy flags, the step
and the drain shifts are cleared, and the step clock gates stay open so that
the valid bits see their reset. The other operand and multiply-stage
registers may load in that time and hold no defined value, so the first pass
after a reset starts with a first tag.

The whole array advances together. The sequencer decides the step one cycle
ahead from registered state, each tile registers it at its boundary, and the
operand data entering the array is delayed by the same cycle. Row r's tags
come from a delay line of R stages, so that they match the feeders' pre-skew.

The drain runs one column pair at a time, 16 cycles a pair, bottom row
first. A pair starts once the copy wavefront has passed its bottom row and
the buffer can take the column block. The next pass's copy may enter a pair
only after that pair has drained, and the sequencer withholds the step until
then. With a pass starting at T0, pair j drains from T0 + 16 + 16j to
T0 + 32 + 16j and the next copy reaches it at T0 + K + 2j, so the array never
waits for K >= 256. Below that it stalls and stays correct down to
K = (R + 32) / 2 = 24. Shorter passes deadlock: either the next copy reaches
pair 0 before the previous copy has left its bottom row (K <= R), or, with
three or more passes, a third copy wave reaches pair 0 in the step that the
first wave's later pairs still wait for, since pairs drain in order and every
wave moves on the same step. The K register therefore refuses values below
24.

Epilogue
--------

The drain select takes the two values of the active pair, shifts, rounds and
saturates them to INT16, and passes them with their row, pair, column block
and block parity to the statistics and the buffer. The statistics update an
R-entry store of sums and sums of squares as a pipelined read-modify-write
whose latency stays below R cycles, since the drain revisits a row every R
cycles. When a row block ends, the sums are moved aside and the mean and
reciprocal standard deviation of each row are computed into one of two sets,
selected by block parity, because the normalize of block b still runs while
block b + 1's statistics are written. A set is written only while it is free:
the normalize reads a buffer word only when the result queue has room for its
four transfers, so each value reads its statistics within four cycles of its
word's read, and the set is released with the block's last value. Values that
wait in the result queue are already normalized, so however long the sink
stalls, block b + 2 cannot write the set that block b still needs; the
statistics assert that no set is written while it is in use.

Each buffer is four 256x128 SRAMs. A 128-bit word holds four consecutive
rows of one column pair. Column block p goes to SRAM p mod 4 at word
(p div 4) x 64 + 4j + q. The normalize reads a buffer in write order, one
word every four cycles, while the writer also uses one word every four
cycles. A column block may be written only after its previous contents were
read. After a result stall the reader and the writer can meet in one SRAM,
so each SRAM is arbitrated every cycle: the read goes first and the write
word waits in a register for the next free cycle.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional period
     - Shift period
     - Domain
   * - clk
     - 0.889 ns, 27 ps setup and 8 ps hold uncertainty
     - 10 ns
     - array, sequencer, epilogue, registers
   * - reg_clk
     - 4.0 ns
     - 10 ns
     - register port

The clocks are asynchronous in every mode and meet only in the register
port's handshake. The modes are func, with scan_en and scan_mode at 0, and
shift, with both at 1 by case analysis. Setup is timed at SS (0.63 V,
100 C) and hold at SS and FF.

Each reset synchronizer has two flops with an asynchronous reset, which
release the reset on two edges of its clock, and two plain flops after them.
The plain flops also time the assertion, so that no register of the domain
samples a reset that falls between edges: the synchronous resets and the
tile's boundary register then see one edge for every register, and the
outputs drop at an edge, never between. The own check reset_assertion holds
the netlist to that: in the func mode the reset pins reach only the
asynchronous stages, and those only the next stage.

Scan is full. Every flop is on a chain except the asynchronous stages of the
two reset synchronizers. Each chain holds flops of one clock, so no lockup
latch is needed. Each tile has four chains, and the top joins the chains of
one tile column in series through the channels (chains 0 to 15). The top's
own compute-clock flops form chains 16 to 18 and its register-clock flops
chain 19. Clock gates are ICGx1 cells whose test enable is scan_en. In
scan_mode the reset synchronizers are bypassed so that the tester drives
both resets.

Floorplan
---------

The tile is square at 60% utilization, with elements placed as a 4 x 8 grid
in the data flow's order. Activation pins stand at each row's height on the
west and east edges, weight and drain pins at each column's position on the
north and south edges, so that every hop between tiles is a straight wire
across one channel. The tile routes signals on M1 to M6 and has horizontal
M6 supply straps on the pitch of the top's M8 straps.

The top is a rectangle. The tiles fill the north, with channels of about
4 um that carry the clock tree, hold buffers and scan. A band along the north
edge holds the weight queues, and one along the west edge the activation
queues, the register port and the reset synchronizers. The south band holds
the nine SRAMs, which stand unturned in one row, since their pins are all on
their west edges on M4. Each buffer's four SRAMs form a group, mirrored in
pairs so that each pair's pins face a shared channel of 13.09 um that holds
its registers. The statistics, buffer control, drain select and normalize
stand in the logic between the groups, with the gamma and beta SRAM at its
east end beside normalize and the result pins under its centre. Between the
SRAM row and the array a gap of one channel's width (4.32 um) carries the
bottom tiles' clock pins, the H-tree's branch to them and the drain wires
east and west to the drain select. Results leave on the south edge and the
compute clock enters at the south-west corner. The top
routes signals on M1 to M7 and its grid on M8 and M9, with via stacks through
M7 onto the tiles' M6 straps and M5 straps across the SRAMs' M4 rails.

Top utilization is counted flat: the cell area of the 16 tiles and of the
top, plus the SRAM area, over the top's core area, against 54%. The core's
height is the SRAM row (84 um), the gap, the array (303.59 um) and the
north band (8.1 um), with the 2.16 um margins around it: a die of
319.25 x 404.46 um.

Clock tree
----------

The compute clock enters at the south-west corner. A buffered trunk runs
north along the west band to the array's centre, and a two-level H-tree in
the channels drives the 16 tile clock pins with equal branches, so that
neighbouring tiles see their clock within about 20 ps. Separate branches
drive the north, west and south regions of the top, balanced to the latency
of the tiles' registers. The clock stage rounds each balance chain down, and
the routed round adds delay buffers ahead of branches that are still early
on extracted wires. The register clock has its own small tree.

The H-tree's branch to the bottom tile row runs in the gap beside the drain
wires, whose coupling adds about 6 fF to its channel net and 5 fF to each
pair net. That row's registers see their clock up to 16.6 ps after row 2's
on the mean in flat timing (run 125), against about 4 ps between the other
rows.

Insertion delay is limited to 595 ps to any flop and 350 ps inside a tile,
skew to 100 ps across the block and 80 ps inside a tile.

The leaf trees are built for power within those limits. A tile's tree takes
clusters of up to 40 registers within 30 um at up to 50 ps of clock slew at
SS, and the top's leaf trees aim at 50 ps too. The scan flops' clock energy
is flat up to about 40 ps of slew at TT, where the tile has 33 ps, so fewer
and smaller buffers save their own power without costing the registers'.

Skew is reported two ways. Flat timing takes every register of ``clk`` in
both levels' netlists with their parasitics, each at the mean of its early
and late arrival, at SS; the skew across the block is the spread of these
arrivals, the specification's figure. Between neighbouring tiles it gives
the difference of the two tiles' mean arrivals and the widest pair, the
latest register of one against the earliest of the other, which includes
both tiles' own spread. The own clock check times the top with the tile's
Liberty view, so it sees a tile's registers only through its clock pin and
the view's shortest and longest clock tree paths, which carry the early
and late derates. Its skew across the block is therefore about 4 ps wider
than flat timing's, and its figure between neighbouring tiles is the
difference of their clock pins' mean arrivals, held to 20 ps.

Power
-----

The static IR-drop budget of 3% per rail is shared: 1.0% inside a tile, from
its M6 supply pins, and 2.0% at the top, from the bump sites on M9 to the
tiles' and SRAMs' pins. The bump pads stand in columns 38.88 um apart and
in rows no further apart, eleven rows 38.41 um apart on the present core;
run 125 drops 1.66% on VDD and 1.10% on VSS. Each 256x128 SRAM counts 4 mW and the 64x256 3 mW.

Timing budgets
--------------

* The accumulate loop is flop to flop inside one element. SLVT may be used
  on it, within 32% of cells at each level.
* Tile hops are flop to flop across one channel. Setup is easy, and hold
  depends on the skew between neighbouring tiles.
* SRAMs have a typical-only model, so their instances get a 10% derate and
  the figures that rest on them are estimates. Every SRAM input comes from a
  register and read data is registered before use.
* Operand and result budgets count from the mean clock arrival at the port
  registers, because the feeders and the result sink are clocked with a
  matched insertion delay. Register and test ports count from the pin.

Repair margins
--------------

The layout is repaired to margins above the sign-off's bars, and each group
of endpoints gets the widest spread between the layout session's slack, on
its own extraction read back, and the sign-off's, endpoint by endpoint, and
a guard of 2 to 3 ps. Hold binds at FF, where every group keeps less than
at SS. The spreads were measured on run 115 (top) and run 008 (tile), with
the layout session picking the port budgets' register on its wires, and
again on run 122 and run 125 (``make hold-spread``, the widest among
endpoints within 30 ps of sign-off slack on run 125):

=================================== ======= ======= ======= ===========
Endpoints                           115     122     125     Hold margin
=================================== ======= ======= ======= ===========
top scan hops (QN to SI)            4.2 ps          3.5 ps  7 ps
top registers, other inputs         4.3 ps          3.1 ps  7 ps
tile pins                           4.5 ps          2.4 ps  7 ps
register port                       5.2 ps          4.2 ps  7 ps
operand inputs                      3.7 ps  11.7 ps 3.7 ps  14 ps
result port                         3.7 ps          0.6 ps  7 ps
SRAM inputs                         7.7 ps          6.4 ps  10 ps
scan inputs (shift mode)            12.6 ps                 15 ps
tile endpoints, in the tile         2.5 ps                  5 ps
=================================== ======= ======= ======= ===========

The operand inputs' margin covers the 11.7 ps of run 122, whose tile views
carried the layout tool's extraction, with a guard of 2.3 ps. The layout
modes carry these margins, so that repair aims at zero and pads no endpoint
further: the top's clocks have 15 ps of hold uncertainty there (the
sign-off's 8 ps and 7 ps), the operand inputs an input delay of -7 ps on
top, the SRAMs' clock pins 18 ps, the scan inputs an input delay of -8 ps
on top, and the tile's clock 13 ps. Setup binds at SS, where the layout
session read every endpoint within 12.6 ps of the sign-off (run 119), so
the routed round repairs setup to 15 ps.

After the routed round, each delay cell whose paths keep their group's
margin at both corners without it is taken out, one at a time on the
timing that the earlier removals left, and the level is routed and
extracted again (1 of 525 in the tile, 599 of 3,606 at the top).

On run 125 the sign-off keeps at least 6.4 ps of hold in every group at FF
(scan hops 6.4 ps, operand ports 19.5 ps, register port 10.8 ps, other
registers 6.4 ps, SRAM inputs 9.1 ps, tile pins 10.9 ps, result port
11.4 ps, scan inputs 7.9 ps in the shift mode) and 11.5 ps of setup at SS.

RTL freeze
----------

The RTL is frozen at commit d2c3a8b, the RTL of the signed layouts of both
levels. A change to rtl/ after it needs a reason from a report, a review or a
failing test, named in its commit message and in the run record that
follows it.

Sizes and results
-----------------

At ROWS_PER_TILE = 4 synthesis gives 18,838 cells a tile and 29,161 at the
top, and the layouts hold 20,388 cells a tile (run 019) and 36,661 at the
top (run 125), the clock trees, repair and hold cells included: 362,869
placed cells in all, against about 420,000 planned. Three rows a tile would
give about 300,000 and 384 MACs per cycle, so the build keeps four.

The placed cells of the signed databases, by kind (``make cell-kinds
BLOCK=LEVEL``; runs/113-repair-cost.rst gives how each kind is told apart):

=============================================== ========= ======= ========== ========
Kind                                            Top cells Top um2 Tile cells Tile um2
=============================================== ========= ======= ========== ========
clock trunk, H-tree and balance delay buffers          48    10.7          0      0.0
clock tree buffers, tree builder                      305    66.3        206     30.5
clock gates                                            95    24.9         64     16.8
registers (scan flops and flops off the chains)     7,776 2,834.7      3,718  1,355.2
combinational logic, synthesized                   20,922 2,157.9     14,962  1,522.5
tie cells                                           1,038    45.4          1      0.0
hold delay cells, with resized repair buffers       3,009   258.3        524     37.5
port buffers                                          530    39.4        708     52.2
slew, capacitance and long-wire buffers             1,119   131.8        117     16.5
setup repair buffers and rebuilt logic              1,819   165.2         88      8.6
standard cells, the flow's count                   36,661 5,734.7     20,388  3,040.0
well taps and end caps                             16,521   481.8        800     23.3
=============================================== ========= ======= ========== ========

Release 1.1 held 58,062 cells at the top (run 115) and 21,050 in the tile
(run 008). The difference is repair that nothing measured called for
(runs/116-area-power-recovery.rst): 9,619 delay cells of hold margins
applied to every endpoint and padded beyond them, 10,182 buffers that the
route stage placed against crosstalk on nets into and over the tiles and
SRAMs, and 1,501 setup cells that chased a port margin twice. By the path
that each serves in the func mode at FF (``make hold-paths``, run 125), the
top's delay cells sit on its scan hops (942), the operand ports (897), the
SRAM inputs (673), the register port (157), the tile pins (81), other
register inputs (66) and the result port (5). Every one keeps its group's
margin only with its delay: the step after the routed round took out those
that did not, among them the 115 that release 1.2 left on paths into the
tiles' wgt_in pins. Of the scan hops' cells, 550 sit on paths that would
keep hold at the sign-off's bar without them but not the 7 ps margin.

Power at the workload (TT) is 328.7 mW at the top of run 125, of which
the 16 tiles of run 019 draw 247.8 mW and the SRAMs 63.5 mW, the latter at
their Liberty power and the 4 and 3 mW that the plan counts on top. The
top's own cells draw 17.3 mW (11.3 internal, 6.0 switching, 0.05 leakage);
of them the registers take about 8.8 mW and the clock tree about 3.9 mW
(run 122), both set by the RTL's registers and their gating. In a tile the
registers take 7.7 of its 15.5 mW and its clock tree 2.1 mW.

The specification gives its cell counts as estimates, and the sizes are
judged against them here. The locked limits set the sign-off's `cells` to
50,000 for the tile and 40,000 for the top, twice each level's planned
25,000 and 20,000 cells, because synthesis settings alone move the count by
about half. That setting is a planning ceiling: the sign-off's size bar of
1.5 times it admits 75,000 and 60,000 synthesized cells, where the
specification's figures would give 37,500 and 30,000. The designs have
18,838 and 29,161, within both, so no check fails under the ceiling.

The sign-off command passes at both levels under the release bars: the
tile on its run 019 and the top on run 125. The measured figures, each with
its run, are in the README's table of targets.

The outlines that the specification's utilization gives are held as goals
on the die area by the locked limits. The tile is a square die of
72.90 x 72.90 um (5,314 um2), at 59.4%, with 20 um2 to spare above its
band's 59% floor, too little for a smaller outline. The top's outline
comes from the content of release 1.2 (68,020 um2 of the tiles' and the
top's cells and taps and the SRAMs) at 54%, a core of about 126,000 um2:
at the full width of 314.93 um that is a core height of 400.14 um on the
row grid, and the gap between the SRAM row and the array takes what the
other bands leave, 4.32 um. The die is 319.25 x 404.46 um (129,123 um2,
against the goal of 129,400 um2), and run 125 fills 54.0% of its core
counted flat (68,016 um2 over 126,015 um2).
