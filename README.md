# Thielsen-GEMM

Thielsen-GEMM is an output-stationary INT8 matrix-multiply block with a
layer-norm epilogue, hardened on ASAP7 at 1.125 GHz. Sixteen tiles of 4 x 8
multiply-accumulate elements form a 16 x 32 array that performs 512 MACs per
cycle. The top level requantizes the drained accumulators to INT16, keeps
per-row statistics, holds each row block in one of two SRAM ping-pong
buffers and normalizes it with per-column gamma and beta into INT8 results,
two per cycle. The tile is hardened once and placed 16 times; the top holds
the tiles, nine SRAMs and its own logic.

![gemm_top layout of run 125: the 16 tiles in the north, the nine SRAMs along the south edge, the top's own cells coloured by unit](runs/125-top-units.png)

## Release 1.3

Release 1.3 lays the top out on the outline of the specification's 54%
utilization, a die of 319.25 x 404.46 um, where release 1.2's die of
319.25 x 413.64 um left it at 52.8%. The gap between the SRAM row and the
tile array is now one channel wide (runs/125-top-outline.rst). The tile's
hand-off views carry the sign-off's extraction, as the top's do, and the
top is laid out on them. A step on each routed database takes out the
delay cells that their paths no longer need, and the operand inputs are
repaired to a hold margin that covers the spread measured against the
sign-off. The RTL and the testbenches are unchanged. Both levels were
built from a clean checkout of commit 1263365 and give SIGNOFF PASS under
the release bars, with every own check passing (runs/release-5.rst); the
figures below come from that commit's layouts, tile run 019 and top run
125.

| Target of the release | Release 1.2 | Release 1.3 | Run |
|---|---|---|---|
| gemm_top die area at most 129,400 um2 | 132,054 um2 | 129,123 um2 (319.25 x 404.46 um) | 125 |
| gemm_top utilization counted flat, 53 to 55% | 52.8% | 54.0% | 125 |
| gemm_top cell area at most 6,400 um2 | 5,729.9 um2 | 5,734.7 um2 | 125 |
| gemm_top placed standard cells at most 48,000 | 36,802 | 36,661 | 125 |
| gemm_top power at most 330 mW (workload, TT, tiles and SRAMs included) | 328.6 mW | 328.7 mW | 125 |
| gemm_tile layout | run 015 | run 019: one delay cell fewer, 3,040.0 um2, 15.49 mW | 019 |

The top's cell area rose by 4.8 um2: synthesis on the tile's new views gave
194 fewer cells, the delay-cell step took out 599 cells, and setup repair
put 522 more on the paths that the shorter band moved. Power rose by
0.04 mW, in the top's own cells (runs/125-top-outline.rst).

Each release is named by its commit. Release 1.3 is commit 1263365; the
commits after it add only records and documents. Release 1.2 is commit 6be737d, signed
at both levels from a clean checkout (runs/release-3.rst); its outline
predates the present die-area goal, so its top fails the locked limits of
this release. Release 1.1 is commit f449830 and release 1.0 commit
834863a.

## Targets and results

The tile's figures come from its layout of run 019, the top's from run 125.
Figures from flat timing are marked.

| Target (specification) | gemm_tile | gemm_top | Run |
|---|---|---|---|
| 1.125 GHz (889 ps) at SS, setup | +45.7 ps | +11.5 ps | 019, 125 |
| hold at SS and FF | +4.5 ps (FF) | +6.4 ps (FF) | 019, 125 |
| flat timing across the hierarchy | | setup +19.2 ps (SS), hold +4.5 ps (FF) | 125 |
| worst accumulate loop, SS / FF | | setup +84.1 ps / hold +41.7 ps (flat) | 125 |
| shape | square die, 72.90 x 72.90 um | rectangular die, 319.25 x 404.46 um | 019, 125 |
| utilization 60% (tile), 54% (top, flat) | 59.4% | 54.0% | 019, 125 |
| channels between tiles at most 12 um | | 3.996 um | 125 |
| routing layers | M1 to M6 | M1 to M7, supplies on M8 and M9 | 019, 125 |
| pins: weights north, activations and register port west, results south, clock at the south-west corner | met | met (west 273, corner 2, south 18, north 258) | 019, 125 |
| insertion delay at most 350 ps (tile), 595 ps (to any flop) | 203.2 ps (SS) | 538.9 ps (SS, flat) | 019, 125 |
| skew at most 80 ps (tile), 100 ps (to every flop across the block) | 55.1 ps (SS) | 55.3 ps (SS, flat); neighbouring tiles' mean arrivals within 16.6 ps | 019, 125 |
| SLVT at most 32% of cells | 0.8% | 2.7% | 019, 125 |
| static IR drop, 1.0% tile and 2.0% top share of 3% | 0.30% (VDD), 0.25% (VSS) | 1.66% (VDD), 1.10% (VSS) | 019, 125 |
| 512 MACs per cycle, 2 results per cycle (workload, K = 256, W = 512) | | 511.03 MACs, 2.000 results per cycle | top bench |
| about 25,000 cells a tile, 20,000 at the top, 420,000 in all | 18,838 synthesized, 20,388 placed | 29,161 synthesized, 36,661 placed; 362,869 placed in all | 019, 125 |
| power (workload, TT) | 15.49 mW | 328.7 mW, the tiles and SRAMs included | 019, 125 |

The skew figure is the spread of the clock's arrival over every register of
the block in flat timing; the own clock check, which sees the tiles through
their Liberty views, reads it a few ps wider (the plan's section on the
clock tree).

![gemm_tile layout of run 015, which run 019 repeats but for one delay cell: the 4 x 8 elements coloured by row and column](runs/015-tile-elements.png)

## Status

The RTL is frozen at commit d2c3a8b, the RTL of both signed layouts. A
later RTL change needs a reason from a report, a review or a failing test,
named in its commit message and in the run record that follows it.

* **gemm_tile: SIGNOFF PASS** under the release bars on its layout of run
  019, built from a clean checkout of commit 1263365, with every own check
  passing.
* **gemm_top: SIGNOFF PASS** under the release bars on run 125, built from
  the same checkout. Every own check passes, the utilization band
  included, and scan shift, four-state reset and flat timing pass.
* The mutants check of the release run keeps the five survivors that
  release 1.2 left at its seed, 18, 24, 29, 103 and 108, each answered in
  the mutants records. The top's bench catches every mutant of the seven
  draws at seeds 0 to 6 but the kinds listed below as open (runs/draws-2.rst).
* Both levels' views were rebuilt from the new databases and read back,
  and both Liberty models were timed against flat timing at their pins
  (runs/views-8.rst).

Open and not covered:

* Crosstalk is not signed off. The sign-off has no crosstalk analysis, the
  layout tool's timing in this flow carries no crosstalk terms, and its
  noise cures are off at the top. On run 125, 21 reset nets, 230 scan
  enables, 95 clock-gate enables and 88 SRAM-control nets are among the
  nets that lose the cures; of their wire only 203 um runs over a block,
  all but 6 um of it on scan enables, which hold still in either mode.
  Keeping the cures would add 9,760 buffers and about 1,000 um2 of cells,
  beyond the cell-area target (run 126), and they cannot be confined to
  nets of a kind. What guards the block is the nets' shortness, the hold
  and setup margins of the repair, and the slew limits that the sign-off
  holds.
* The bottom tile row's H-tree branch shares the gap under the array with
  the drain wires, and its registers see their clock up to 16.6 ps later
  than row 2's on the mean in flat timing (11.6 ps between any neighbours
  on run 122). Flat hold through the tiles' ports keeps 52.1 ps.
* Flat timing reads the worst hold at FF at +4.5 ps, on a scan hop inside
  a tile (`u_tile_3_3`), the tile's own sign-off figure. On run 122 it
  was +0.6 ps at a statistics register of the top, traced to the flat
  timing's model of gate inputs that switch together at one full adder,
  a real case (runs/flat-1.rst); that path was not traced again on run
  125, where it is no longer the worst.
* DRC windows. The DRC deck samples windows in each run. On run 125 the
  release run and the draws at seeds 1 to 14 covered at least 1,046 of
  the top's 1,312 windows (79.7%), with no judged marker, fewer than the
  1,177 of 1,344 that release 1.2's twenty-one runs covered on run 122.
  The other 266 are unchecked, 226 of them in the rows of the tile array,
  whose tile layout was checked whole at its own level: the tile's four
  runs on run 019 covered all 64 of its windows (runs/draws-5.rst).
* Mutants that survive the top's bench. Accumulator overflow in an element
  (18, 19, 26, 27 of the draws) needs about 136,000 cycles, beyond the
  bench's time, and the tile's own bench catches it. Stale tags after a
  reset, the step gate's reset term, an element's early copy, the drain
  select's reset value, the coefficient slot and three more change nothing
  that the ports show, by probes and arguments that cover the bench's runs
  (runs/mutants-top-1.rst to runs/mutants-top-6.rst, runs/draws-2.rst).
  The bench is locked in this release, so no test was added.
* The views' read-back and the sign-off time output ports whose budget
  counts from a reference register differently: the layout tool takes the
  register's early clock with reconvergence credit, OpenSTA its late clock
  without, 45 ps apart on a scan output (runs/views-4.rst). The views are
  not at fault; the integration notes say so.
* The tile's Liberty model agrees with flat timing within 1.3 ps at every
  data pin of the 16 tiles, but reads setup at the reset input of three
  tiles up to 6.1 ps worse than flat timing at SS; the model is
  pessimistic there, and the cause in its table was not found
  (runs/views-8.rst).
* The SRAMs have a typical-only timing model, so paths through them are
  estimates (derated by 10%), as is their power, and the sign-off takes
  them as black boxes with their LEF pins in DRC and LVS.
* The locked `cells` setting of both levels is a planning ceiling, twice
  the specification's planned cell count; the plan's section on sizes
  judges the counts against the specification's estimates.

## Building and testing

The project needs the installed `signoff` command (the sign-off) and the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), with OpenROAD, KLayout, Verilator and
the ASAP7 platform of the installed OpenROAD flow scripts (`$FLOW_HOME`).

| Command | What it does |
|---|---|
| `make ci` | the continuous-integration checks, which `.ci/run` calls |
| `make test` | the tile and top testbenches in the simulator |
| `make final views BLOCK=gemm_tile` | the tile from RTL to GDS and its hand-off views |
| `make final views BLOCK=gemm_top` | the top from RTL to GDS, with the tile's views |
| `make all-views` | both levels' hand-off views and the top's flat-timing report |
| `make signoff` | every level from a clean build, then the sign-off command, the own checks and the flat-timing report |
| `make signoff RELEASE=1` | the same under the release bars |
| `signoff run signoff/gemm_tile.toml` | the sign-off of one level |
| `make hold-spread BLOCK=gemm_top` | the layout session's hold slack against a sign-off run's, by margin group |
| `make noise-nets BLOCK=gemm_top` | the nets that lose the layout tool's noise cures, by kind |
| `make port-arcs`, `make tile-arcs` | the top's and the tile's Liberty models against flat timing at their pins |

Build results go to `build/`, which may be a link to a folder elsewhere.
The hand-off views and how to connect the block are described in
doc/integration.rst.

## Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| model/ | the reference model and the 64x256 SRAM's behavioural model |
| tb/ | testbenches and the make includes of the checks |
| constraints/ | SDC by level, with the func and shift modes |
| flow/ | the layout flow: common library, stages, settings per level, reports and pictures |
| tools/ | everything that names the tools, with their versions |
| signoff/ | sign-off configurations, locked limits, own checks |
| scripts/ | generators and scripts that tabulate runs |
| doc/ | plan, interface specification, integration notes, design review |
| runs/ | the table of runs, run records, layout pictures, report excerpts |
