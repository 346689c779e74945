Thielsen-GEMM integration notes
===============================

Thielsen-GEMM is delivered as one hardened block, gemm_top, which contains
16 placed copies of the hardened tile gemm_tile. The NPU places sixteen
gemm_top blocks. This document states what the integrator receives and what
the block expects of its surroundings. Ports, registers and number formats
are given in the interface specification; the floorplan and clocking are
derived in the implementation plan.

Views
-----

``make final views BLOCK=gemm_tile`` and then ``make final views
BLOCK=gemm_top`` write the views of each level to ``build/LEVEL/views/``:

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - abstract
     - LEVEL.lef
     - pins, obstructions over M1 to M6 (tile) or M1 to M7 (top), supply pins
   * - layout
     - LEVEL.gds
     - the top's GDS holds the tile's layout; SRAMs are black boxes
   * - netlist
     - LEVEL.v
     - the routed netlist with the scan chains stitched
   * - Liberty
     - LEVEL_SS.lib, LEVEL_TT.lib, LEVEL_FF.lib
     - one session a corner, from an SDC without a driving cell
   * - parasitics
     - LEVEL.spef
     - extracted from the final layout
   * - constraints
     - LEVEL_func.sdc, LEVEL_shift.sdc
     - the constraints of each mode as read by timing

Figures that rest on the SRAMs' typical-only model (SRAM paths, the top's
power) are estimates.

Outline and pins
----------------

The tile is a square of 72.90 um. Its horizontal M6 supply straps stand on a
pitch of 7.69 um, with VDD at y = 6.308 + 7.69k um and VSS at
y = 2.463 + 7.69k um in tile coordinates.

The top places the tiles on a pitch of ten tile strap pitches (76.896 um,
a channel of about 4 um) in the north of its core, and the nine SRAMs in one
row along the south edge. Weights enter on the north edge at the x of each
array column, activations and the register port on the west edge, results
leave on the south edge, and the compute clock and reset pins stand at the
south-west corner. Run 112's core is 314.9 x 409.3 um.

Clocks
------

The compute clock ``clk`` must arrive at the block's clock pin; insertion
delay inside the block is at most 595 ps to any register and skew at most
100 ps. The operand feeders and the result sink must be clocked with an
insertion delay matched to the mean arrival at the block's port registers,
because the operand and result budgets (400 ps for activations, 356 ps for
weights, 445 ps for results) count from that mean. Run 112 measured 522.7 ps of
insertion and 47.3 ps of skew at SS. The register clock ``reg_clk`` is
asynchronous to ``clk`` and its budget of 2.0 ns counts from the pin.

Resets
------

Both reset pins may fall and rise at any time. Each passes a reset
synchronizer of its own clock, which times both edges: a reset takes effect
at the third rising edge of its clock after the pin falls (the fourth at
the latest), and transfers before that are ordinary ones. The block's
outputs therefore never change between edges, and its neighbours may sample
them without a synchronizer. At power-up both must be asserted, and
``rst_n`` must stay low until ``reg_rst_n`` has been low for 4 cycles of
``reg_clk``. The minimum lengths are 16 cycles of ``clk`` for ``rst_n`` and
4 cycles of ``reg_clk`` for ``reg_rst_n``, with both clocks running.

Power
-----

The top's grid runs on M8 (horizontal) and M9 (vertical), with via stacks
onto the tiles' M6 straps and M5 straps across the SRAMs' M4 rails. The
supply enters at 16 um bump pads in a checkerboard of VDD and VSS, 38.88 um
apart in x and 38.25 um in y. The pad centres and their source points on M9
are listed in ``signoff/gemm_top.power.toml``, which the floorplan stage
generates. The static IR-drop budget of 3% per rail is shared out as 1.0%
inside a tile and 2.0% at the top.

Test
----

The block has 20 scan chains in the shift mode (``scan_en`` and
``scan_mode`` at 1, 100 MHz). Chains 0 to 15 run through the four tiles of a
tile column in series (chain 4c + i through tile column c), chains 16 to 18
hold the top's own compute-clock registers and chain 19 its register-clock
registers. The scan flops have an inverting output, so a chain's output is
the input inverted once for each flop and inverter on it; ``make scan-shift``
shifts a pattern through every chain of a level's routed netlist. In
``scan_mode`` the reset synchronizers are bypassed, so the tester drives
both resets. The asynchronous stages of the two reset synchronizers are on no
chain.

Operand streams
---------------

The feeders present operands pre-skewed as the interface specification
states: activation row r is delayed by r transfers and weight column c by c
transfers, and a stream of P passes has P x K + 31 transfers on each port.
The reduction depth K must be at least 24. With K of 256 or more and the
result sink always ready the block takes a transfer on both ports in every
cycle and returns two results per cycle.
