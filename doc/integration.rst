Thielsen-GEMM integration notes
===============================

Thielsen-GEMM is delivered as one hardened block, gemm_top, which contains
16 placed copies of the hardened tile gemm_tile and nine SRAMs. The NPU
places sixteen gemm_top blocks. Ports, registers and number formats are
given in the interface specification, and the floorplan and clocking are
derived in the implementation plan. The figures below come from the signed
layouts of release 1.3, the tile of run 019 and the top of run 125, and
each names the run or report that gave it.

Views
-----

``make all-views`` writes the views of both levels, tile first, from each
level's final database into ``build/LEVEL/views/``, and then the top's
flat-timing report. ``make views BLOCK=LEVEL`` writes one level's views.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - abstract
     - LEVEL.lef
     - outline, pins and obstructions over the signal layers, supply pins
   * - layout
     - LEVEL.gds
     - the top's GDS holds the tile's layout, placed 16 times; the SRAMs are
       empty cells of the kit's abstract
   * - netlist
     - LEVEL.v
     - the routed netlist with the scan chains stitched, fill and tap cells
       included
   * - scan chains
     - LEVEL_scan.txt
     - each chain's scan_in and scan_out ports, clock, length, inversion and
       first and last register, traced in the database, and the shift
       mode's settings
   * - Liberty
     - LEVEL_SS.lib, LEVEL_TT.lib, LEVEL_FF.lib
     - one timing session a corner, on extracted wires, from the constraints
       without a driving cell
   * - parasitics
     - LEVEL_SS.spef, LEVEL_TT.spef, LEVEL_FF.spef
     - the kit has one set of RC rules, so the three are one extraction,
       made as the sign-off makes it (OpenROAD's extraction of the final
       DEF with the kit's via resistances)
   * - constraints
     - LEVEL_func_C.sdc, LEVEL_shift_C.sdc for C in SS, TT and FF
     - each mode as timing reads it at that corner, standing alone; the
       func mode's port budgets name the register nearest the mean clock
       arrival at that corner
   * - flat timing
     - gemm_top_flat_timing.rpt
     - both levels' netlists linked with their parasitics, timed at SS and
       FF in the func and shift modes

The views were read back in fresh timing sessions, as an integrator reads
them (runs/views-1.rst, runs/views-5.rst and runs/views-7.rst, and on the
views of release 1.3 runs/views-8.rst). Time the top's Liberty model under the sign-off modes'
5% derates (``set_timing_derate -early 0.95`` and ``-late 1.05``) applied
to it as to any cell: its clock-to-output arcs are written without derate,
and its setup and hold arcs at the inputs carry the derates already. So
timed, the model of run 125 agrees with flat timing of both levels within
0.8 ps of slack at every operand and result port, in setup and hold, at SS
and FF (runs/views-8.rst). Timed without derates, it reads its outputs
about 5% of their clock-to-output delay early, up to 41 ps at SS.

Both levels' views carry the sign-off's extraction. The layout tool's own
reads the same layout net by net from a third to 1.35 times the sign-off's
capacitance (runs/views-7.rst), and the top is laid out on the tile's
views. Timed at the 16 tiles' pins against flat timing, the tile's model
agrees within 1.3 ps at every data pin at SS and FF, and at the reset input
of three tiles reads setup up to 6.1 ps worse than flat timing at SS
(runs/views-8.rst).

Output ports whose budget counts from the mean clock arrival name a
reference register (``-reference_pin``) in the func mode's SDC. The layout
tool and OpenSTA time that register's clock differently in a setup check
at such an output: the layout tool takes its early arrival and credits the
clock path that it shares with the launch, OpenSTA takes its late arrival
with no credit. On a tile's scan output into ``scan_out[15]`` the two read
45 ps apart on the same views, OpenSTA the higher, and every arc of the
data path agrees within 0.4 ps (runs/views-4.rst). The views are correct
in both timers; a budget check of these outputs should use the early
reading, the layout tool's, which is the more pessimistic.

Outline and pins
----------------

The tile is a square die of 72.90 x 72.90 um. Its horizontal M6 supply
straps stand on a pitch of 7.69 um, with VDD at y = 6.308 + 7.69k um and VSS
at y = 2.463 + 7.69k um in tile coordinates. It routes signals on M1 to M6.

The top is a die of 319.248 x 404.46 um with its core inset by 2.16 um. Its
signal pins are on M4 (west edge) and M5 (north and south edges):

=========== ===== ====================================================
Edge        Layer Pins
=========== ===== ====================================================
north       M5    wgt_data[255:0], wgt_valid, wgt_ready
west        M4    act_data[127:0], act_valid, act_ready, reg_clk,
                  reg_rst_n, reg_req, reg_write, reg_addr[31:0],
                  reg_wdata[31:0], reg_ack, reg_rdata[31:0], scan_en,
                  scan_mode, scan_in[19:0], scan_out[19:0]
south       M5    clk and rst_n at the south-west corner,
                  res_data[15:0], res_valid, res_ready
=========== ===== ====================================================

The supplies VDD and VSS are pins on M9. The top's grid runs on M8
(horizontal) and M9 (vertical) and reaches the tiles' M6 straps and the
SRAMs' M4 rails by via stacks. The parent connects to the M9 straps from
16 um bump pads in a checkerboard of VDD and VSS, 38.88 um apart in x and
38.41 um in y (eleven rows of eight), whose centres are listed with the
sign-off's power sources in ``signoff/gemm_top.power.toml``.

Clocks
------

The compute clock ``clk`` enters at the south-west corner. Flat timing of
run 125 (``make flat-timing``) gives:

======================================== ========== ==========
Figure                                   SS         FF
======================================== ========== ==========
insertion delay, to any register         538.9 ps   346.3 ps
mean arrival at the registers            475.0 ps   308.0 ps
skew across the block                    55.3 ps    31.8 ps
skew within a tile                       21.6 ps    13.6 ps
neighbouring tiles, mean arrivals        16.6 ps    11.1 ps
neighbouring tiles, widest pair          38.2 ps    24.7 ps
======================================== ========== ==========

The operand and result budgets (400 ps on activations, 356 ps on weights,
445 ps on results) count from the mean clock arrival at the block's
registers, so the operand feeders and the result sink must be clocked with
an insertion delay matched to it: 475 ps at SS and 308 ps at FF. The
register clock ``reg_clk`` is asynchronous to ``clk``, and the register
port's budget of 2.0 ns each way counts from the pin.

The skew across the block is the spread of the clock's arrival over every
register, each at the mean of its early and late arrival. Between
neighbouring tiles the table gives the difference of the two tiles' mean
arrivals and the widest pair, the latest register of one against the
earliest of the other, which includes both tiles' own spread. The widest
neighbours are the bottom tile row and the row above it: the H-tree's
branch to the bottom row runs beside the drain wires under the array. The
block's own clock check reads the tiles through their Liberty views and
gives 56.0 ps across the block and 13.4 ps between neighbouring tiles'
clock pins at SS.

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

Test
----

Scan is full, and shifts at 100 MHz on both clocks in the shift mode. The
tester must hold ``scan_en`` and ``scan_mode`` at 1, and ``act_data``,
``act_valid``, ``wgt_data``, ``wgt_valid`` and ``res_ready`` at 0, while it
shifts. In ``scan_mode`` the reset synchronizers are bypassed, so the
tester drives both resets. The 20 chains of the top (``gemm_top_scan.txt``):

====== ========= ======= ========= =====================================
Chain  Clock     Length  Inverts   Registers
====== ========= ======= ========= =====================================
0-15   clk       3,712   no        chain 4c + i runs through chain i of
       to 3,728                    the four tiles of tile column c
16, 17 clk       2,557   yes       the top's own compute-clock registers
18     clk       2,556   no        the top's own compute-clock registers
19     reg_clk   102     no        the register port
====== ========= ======= ========= =====================================

The asynchronous stages of the two reset synchronizers are on no chain.
``make scan-shift BLOCK=LEVEL`` shifts a pattern through every chain of a
level's routed netlist.

Power
-----

The static IR-drop budget of 3% per rail is shared out as 1.0% inside a
tile, from its M6 pins, and 2.0% at the top, from the bump pads to the
tiles' and SRAMs' pins. The sign-off of run 125 gives 328.7 mW at the
workload (K = 256, W = 512, TT), of which 311.4 mW are the tiles and SRAMs,
and a static drop from the bump pads of 1.66% on VDD and 1.10% on VSS. With
the tile's own 0.30% (run 019) the block uses at most 1.96% of the 3%, which
leaves 1.04% of the supply to the parent's grid and bumps above the block's
M9 pins.

Operand streams
---------------

The feeders present operands pre-skewed as the interface specification
states: activation row r is delayed by r transfers and weight column c by c
transfers, and a stream of P passes has P x K + 31 transfers on each port.
The reduction depth K must be at least 24, and a K write below 24 is refused
(STATUS.k_refused). WIDTH selects 64, 128, 256 or 512 columns. With K of
256 or more and the result sink always ready the block takes a transfer on
both ports in every cycle and returns two results per cycle. Below K = 256
the array waits for the drain of the previous pass, and results stay
correct.

Crosstalk
---------

Crosstalk is not signed off. The sign-off has no crosstalk analysis, the
layout tool's timing in this flow carries no crosstalk terms, and the
layout tool's noise cures are off at the top, so nothing judges glitches
or crosstalk delay on its nets. On run 125 the nets that lose the cures
are 6,506 inputs of the tiles and SRAMs and 1,200 nets with wire over
them (``make noise-nets``). Among them a glitch can change state at any
time only on the asynchronous resets of the two reset synchronizers; the
21 reset nets run 661 um, none of it over a block. The clock-gate enables
(95 nets, 109 um), the SRAM controls (88 nets, 151 um, 6 um over a block)
and the scan enables (230 nets, 197 of their 8,987 um over blocks) are
sampled at a clock edge. What guards them is their length, the hold and
setup margins to which the layout is repaired, and the slew and load
limits that the sign-off holds.

Estimates and sampling
----------------------

The SRAMs have a typical-only timing model, so the SRAM paths are timed
with a 10% derate and are estimates, as is the SRAMs' share of the power.
The sign-off's DRC deck checks a sample of windows in each run; the draws
that were run and the windows that they covered together are recorded in
runs/draws-1.rst to runs/draws-4.rst, and for the layouts of release 1.3 in
runs/draws-5.rst (every window of the tile, 1,046 of the top's 1,312). The
SRAMs are black boxes in DRC and LVS.
