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
the drain select under the array and the statistics, buffer control and
normalize beside the nine SRAMs, which stand unturned in one row, mirrored in
pairs so that each pair's pins face a shared channel. Results leave on the
south edge and the compute clock enters at the south-west corner. The top
routes signals on M1 to M7 and its grid on M8 and M9, with via stacks through
M7 onto the tiles' M6 straps and M5 straps across the SRAMs' M4 rails.

Top utilization is counted flat: the cell area of the 16 tiles and of the
top, plus the SRAM area, over the top's core area, against 54%.

Clock tree
----------

The compute clock enters at the south-west corner. A buffered trunk runs
north along the west band to the array's centre, and a two-level H-tree in
the channels drives the 16 tile clock pins with equal branches, so that
neighbouring tiles see their clock within about 20 ps. Separate branches
drive the north, west and south regions of the top, balanced to the latency
of the tiles' registers. The register clock has its own small tree.

Insertion delay is limited to 595 ps to any flop and 350 ps inside a tile,
skew to 100 ps across the block and 80 ps inside a tile.

Power
-----

The static IR-drop budget of 3% per rail is shared: 1.0% inside a tile, from
its M6 supply pins, and 2.0% at the top, from the bump sites on M9 to the
tiles' and SRAMs' pins. Each 256x128 SRAM counts 4 mW and the 64x256 3 mW.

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

RTL freeze
----------

The RTL is frozen at commit d2c3a8b, the RTL of the signed layouts of both
levels. A change to rtl/ after it needs a reason from a report, a review or a
failing test, named in its commit message and in the run record that
follows it.

Sizes and results
-----------------

At ROWS_PER_TILE = 4 synthesis gives 18,838 cells a tile and 29,185 at the
top, and the layouts hold 21,050 cells a tile (run 008) and 58,062 at the
top (run 115), the clock trees, repair and hold cells included: 394,862
placed cells in all, against about 420,000 planned. Three rows a tile would
give about 300,000 and 384 MACs per cycle, so the build keeps four.

The placed cells of the signed databases, by kind (``make cell-kinds
BLOCK=LEVEL``; runs/113-repair-cost.rst gives how each kind is told apart):

=============================================== ========= ======= ========== ========
Kind                                            Top cells Top um2 Tile cells Tile um2
=============================================== ========= ======= ========== ========
clock trunk, H-tree and balance delay buffers          49    10.8          0      0.0
clock tree buffers, tree builder                      536   100.5        285     47.8
clock gates                                            95    24.9         64     16.8
registers (scan flops and flops off the chains)     7,776 2,834.8      3,718  1,355.2
combinational logic, synthesized                   21,028 2,156.5     14,951  1,519.7
tie cells                                           1,038    45.4          1      0.0
hold delay cells, with resized repair buffers      13,277   859.0      1,461     93.0
port buffers                                          235    17.9        313     23.3
slew, capacitance and long-wire buffers            11,230   989.0        117     16.9
setup repair buffers and rebuilt logic              2,798   256.8        140     13.3
standard cells, the flow's count                   58,062 7,295.6     21,050  3,086.2
well taps and end caps                             16,793   489.7        800     23.3
=============================================== ========= ======= ========== ========

Hold delay cells are the largest share of the top's added cells. By the
path that each serves in the func mode at FF (``make hold-paths``), 6,594
sit on the top's own scan hops (a register's QN to the next one's SI),
1,730 on the operand ports, 1,107 on top registers that drive the tiles'
inputs, 2,479 on logic into register inputs and the rest on the SRAM
inputs, the register port and the scan inputs. The causes are these:

* Scan hops have about 10 ps of hold slack of their own at FF, because
  neighbouring flops share all but the last clock buffers, and the flow
  repairs every endpoint to 10 ps and, in the routed round, to 15 ps. On
  run 113 about 6,400 of these cells lay on paths that would keep hold at
  both corners without them (runs/113-repair-cost.rst).
* The operand ports' budgets count from a reference register whose clock
  the derate takes early, against a capture clock taken late, so those
  cells are needed.
* The tile inputs' cells followed from the layout mode's extra hold margin
  of 33 ps at the tile clock pins, which stood in for the tile's clock tree
  wires that its Liberty views left out. That was a fault of the views and
  the constraints, and it was fixed: the views carry the wires and the
  margin is gone (runs/115-top-views-with-wires.rst), which took the top
  from 14,655 hold cells to 12,937 and 59,737 placed cells to 58,062.
* The tile hops carry few cells, since neighbouring tiles see their clock
  within 8.8 ps at SS (run 115), so the floorplan's channels and the
  H-tree are not a cause.

What remains is a saving of area and power only, mainly the scan hops'
margin, about 460 um2 or 6% of the top's standard-cell area as estimated
on run 113. It waits for
a later release, which would repair the scan hops to the sign-off's own
margin and keep the routed round's 15 ps at the ports, SRAMs and tiles.

The specification gives its cell counts as estimates, and the sizes are
judged against them here. The locked limits set the sign-off's `cells` to
50,000 for the tile and 40,000 for the top, twice each level's planned
25,000 and 20,000 cells, because synthesis settings alone move the count by
about half. That setting is a planning ceiling: the sign-off's size bar of
1.5 times it admits 75,000 and 60,000 synthesized cells, where the
specification's figures would give 37,500 and 30,000. The designs have
18,838 and 29,185, within both, so no check fails under the ceiling.

The sign-off command passes at both levels: the tile on its run 008 and the
top on run 115. The measured figures, each with its run, are in the README's
table of targets. Flat timing across the hierarchy of run 115 gives the
accumulate loop +85.3 ps of setup at SS and +41.1 ps of hold at FF, clock
insertion of 542.9 ps and skew of 56.4 ps at SS.

The outlines that the specification's utilization gives, from the signed
layouts: the tile a square die of 72.90 x 72.90 um (5,314 um2) at 60.3%,
and the top a die of 319.25 x 413.64 um (132,054 um2) around a core of
314.9 x 409.3 um at 54.6% as counted flat (run 115). Both are held as goals
on the die area by the locked limits.
