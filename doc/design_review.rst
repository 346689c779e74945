Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards. Each finding below was shown with a
failing case, and the plan was changed where a fix is given. The last column
names the test or run that covers it; "open" means that the covering test or
run does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Passes of K <= R deadlock: at K = 16 the next pass's copy reaches
       pair 0 before the previous copy has left its bottom row, and both
       move only on step.
     - high
     - The K register refuses values below R + 1 and sets STATUS.k_refused;
       raised to 24 by R12.
     - Top bench runs at the smallest accepted K and with a refused write one
       below it, under a transfer watchdog.
   * - R2
     - A drain write and a normalize read meet in one single-port SRAM after
       a result stall (W = 256, K = 256, res_ready low for 1,150 cycles while
       column block 3 is read).
     - high
     - Each buffer SRAM is arbitrated cycle by cycle, read first, with the
       write word held in a register.
     - Top bench stall run over three blocks, with three further stalls of
       17 cycles that step the reads across the writes until a read delays
       the write of a column block's last word, and the buffer's assertion
       that no SRAM is read and written in one cycle.
   * - R3
     - A reset of one domain in mid-handshake corrupts a register access
       (read data cleared before it is sampled, or a write of reset values).
     - high
     - Holding registers have no reset and load only at handshake events;
       the interface specification states each reset's outcome per phase.
     - Top bench reset runs at every phase of a read and a write.
   * - R4
     - The first flat outline could not hold the array, channels and
       standing SRAMs.
     - high
     - Tile area re-estimated, SRAMs unturned in one row, channels of about
       4 um, outline set from the synthesized areas.
     - The top floorplan run and the flat utilization script.
   * - R5
     - One set of mean and rstd is overwritten while the previous block's
       normalize still uses it (W = 64, K = 256).
     - medium
     - Two sets, selected by block parity.
     - Top bench run at W = 64, K = 256 over eight blocks.
   * - R6
     - Two blocks at W = 512 cannot show whether the epilogue keeps pace.
     - medium
     - Two keep-pace runs (W = 512 over four blocks, W = 64 over eight)
       print the throughput figures, and the limits hold the smaller.
     - The workload and w64 runs of the top bench.
   * - R7
     - The tile's first area estimate was below what 25,000 cells occupy.
     - medium
     - Estimate moved to about 3,100 um2 and 72 um a side, then replaced by
       the first synthesis.
     - The first tile synthesis.
   * - R8
     - SRAMs turned with their pin edge north lay their M4 rails parallel to
       vertical M5 straps, so no vias are made.
     - medium
     - SRAMs stay unturned and mirrored in pairs, crossed by M5 straps.
     - The top power grid run and check_power_grid.
   * - R9
     - With an arbitrary tile pitch some tile rows get few or no via stacks
       from the top's M8 straps.
     - medium
     - The tile's M6 straps lie on the M8 strap pitch, and the tile pitch is
       a multiple of it.
     - The top power grid run with its listing of tile supply pins without a
       via, and the IR-drop check.
   * - R10
     - At ROWS_PER_TILE = 3 the ports and row block are 12 wide.
     - low
     - Not taken: the build keeps ROWS_PER_TILE = 4.
     - None needed.
   * - R11
     - A result budget counted from the clock pin would miss setup at port
       registers with 340 to 500 ps of insertion.
     - low
     - Operand and result budgets count from the mean clock arrival at the
       port registers.
     - Timing of the act_, wgt_ and res_ ports at SS and FF.
   * - R12
     - Found at RTL integration. K = 17, W = 64, two blocks (four passes)
       deadlocks: for K <= 23 the step that brings pass q + 2's copy into
       pair 0 is the step that pass q's pair 9 or later still waits for,
       and pairs drain in order while every wave moves on the same step.
     - high
     - The K register refuses values below (R + 32) / 2 = 24; the sequencer
       asserts on a deadlock.
     - Top bench depth run: K = 24 with W = 128 over one row block (four
       passes, feeders and sink always ready) and with W = 64 over three,
       and a refused write of K = 23. The second review found the same case
       (R = 16, K = 17, W = 128).
   * - R13
     - Second review. A long result stall lets row block b + 2 write its
       mean and rstd into the set that row block b still needs (W = 64,
       K = 256, res_ready low for 700 cycles just after the normalize read
       block b's last buffer word).
     - high
     - Already handled: the normalize reads a word only when the result
       queue has room for its four transfers, so every value reads its
       statistics within four cycles of the read and the set is released
       with the block's last value; waiting values are already normalized.
       The statistics assert that no set is written while it is in use.
     - Top bench w64 run, stall_after_block_read: 700-cycle stalls 14, 9
       and 4 transfers before the ends of row blocks 0 to 2 of five, with
       the assertions finish_into_free_set and scale_into_free_set.
   * - R14
     - Second review. A compute reset just after the compute side has
       performed an access clears its acknowledge before reg_clk samples
       it, so the register side performs the access again after the reset
       (a start then runs with reset values).
     - high
     - Already handled: the compute side's acknowledge and request
       synchronizer have no reset, the acknowledge falls only with the
       request, and no command starts during a reset.
     - Top bench handshake run: compute resets 0.07 to 9 ns after a start
       was seen to take effect and before reg_ack, with STATUS checked
       after the reset, and resets 6.5 to 16 ns after reg_req at a 0.37 ns
       pitch under the register port's assertion performed_once. A port
       whose acknowledge is cleared by the reset fails that assertion.
   * - R15
     - Second review. The reset synchronizer's output falls at any phase of
       the clock and feeds the data logic of synchronously reset registers,
       so at one edge some registers reset and others do not (res_valid
       high with another entry's data), and a neighbour can sample an
       output that falls between edges.
     - high
     - Fixed: two plain flops follow each synchronizer's asynchronous
       stages, so the assertion reaches every register at one edge as
       timed data; the reset takes effect at the third edge after the pin
       falls (the fourth at the latest), as the interface specification
       now states.
     - Own check reset_assertion on the synthesized top, which failed on
       the previous netlist (790 endpoints took the assertion as data), and
       the top bench's reset runs with transfers accepted until the reset
       takes effect.
