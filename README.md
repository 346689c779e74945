# Thielsen-GEMM

Thielsen-GEMM is an output-stationary INT8 matrix-multiply block with a
layer-norm epilogue, hardened on ASAP7 at 1.125 GHz. Sixteen tiles of 4 x 8
multiply-accumulate elements form a 16 x 32 array that performs 512 MACs per
cycle. The top level requantizes the drained accumulators to INT16, keeps
per-row statistics, holds each row block in one of two SRAM ping-pong
buffers and normalizes it with per-column gamma and beta into INT8 results,
two per cycle. The tile is hardened once and placed 16 times; the top holds
the tiles, nine SRAMs and its own logic.

![gemm_top layout of run 115: the 16 tiles in the north, the nine SRAMs along the south edge, the top's own cells coloured by unit](runs/115-top-units.png)

## Release 1.1

Release 1.1 is the top's bench of commit df20cde on the layouts of release
1.0 (commit 834863a, tagged v1.0), which it leaves unchanged. The machine
was replaced before it, and make rebuilt both levels to the signed layouts
byte for byte. The tile gave SIGNOFF PASS again, and the top gave SIGNOFF
PASS under the release bars with its new bench, with every own check
passing (runs/release-2.rst, doc/release_notes.rst). Signed off: gemm_tile
on run 008 and gemm_top on run 115. Open: the items listed under Status.
Estimates: the SRAM paths and power, which rest on the SRAMs' typical-only
model, and the DRC, whose deck checks sampled windows.

## Targets and results

The tile's figures come from its layout of run 008, the top's from run 115
(commit 2763bd0); both passed the release run of commit 834863a, and the
top again that of commit df20cde.

| Target (specification) | gemm_tile | gemm_top | Run |
|---|---|---|---|
| 1.125 GHz (889 ps) at SS, setup | +50.6 ps | +17.1 ps | 008, 115 |
| hold at SS and FF | +8.7 ps (FF) | +14.5 ps (FF) | 008, 115 |
| flat timing across the hierarchy | | setup +16.0 ps (SS), hold +8.7 ps (FF) | 115 |
| worst accumulate loop, SS / FF | | setup +85.3 ps / hold +41.1 ps (flat) | 115 |
| shape | square die, 72.90 x 72.90 um | rectangular die, 319.25 x 413.64 um | 008, 115 |
| utilization 60% (tile), 54% (top, flat) | 60.3% | 54.6% | 008, 115 |
| channels between tiles at most 12 um | | 3.996 um | 115 |
| routing layers | M1 to M6 | M1 to M7, supplies on M8 and M9 | 008, 115 |
| pins: weights north, activations and register port west, results south, clock at the south-west corner | met | met (west 273, corner 2, south 18, north 258) | 008, 115 |
| insertion delay at most 350 ps (tile), 595 ps (to any flop) | 189.7 ps (SS) | 542.9 ps (SS, flat) | 008, 115 |
| skew at most 80 ps (tile), 100 ps (block) | 39.8 ps (SS) | 56.4 ps (SS, flat); neighbouring tiles 21.7 ps | 008, 115 |
| SLVT at most 32% of cells | 1.0% | 14.4% | 008, 115 |
| static IR drop, 1.0% tile and 2.0% top share of 3% | 0.35% | 1.71% (VDD), 1.09% (VSS) | 008, 115 |
| 512 MACs per cycle, 2 results per cycle (workload, K = 256, W = 512) | | 511.03 MACs, 2.000 results per cycle | top bench |
| about 25,000 cells a tile, 20,000 at the top, 420,000 in all | 18,838 synthesized, 21,050 placed | 29,185 synthesized, 58,062 placed; 394,862 placed in all | 008, 115 |
| power (workload, TT) | 15.9 mW | 337.6 mW, the tiles and SRAMs included | 008, 115 |

![gemm_tile layout of run 008: the 4 x 8 elements coloured by row and column](runs/008-tile-elements.png)

## Status

The RTL is frozen at commit d2c3a8b, the RTL of both signed layouts. A
later RTL change needs a reason from a report, a review or a failing test,
named in its commit message and in the run record that follows it.

* **gemm_tile: SIGNOFF PASS** on its layout of run 008 in the release run
  and in seven whole draws at seeds 0 to 6, whose DRC samples covered all
  64 of its windows (runs/release-1.rst, runs/draws-1.rst).
* **gemm_top: SIGNOFF PASS** on run 115 in the release run under the
  release bars. It was rebuilt as run 115 after its tile views were found
  to leave out the tile's wires (runs/115-top-views-with-wires.rst). Six
  further draws at seeds 1 to 6 pass every check of the layout; the
  failures of four of them were of the order of runs, not of the design
  (the record before run 115's figures were recorded, and at seed 6 the
  tile's own run not yet finished) (runs/draws-1.rst, runs/draws-2.rst).
* The top's bench, with the tests added after the draws, catches every
  mutant of the seven mutants draws at seeds 0 to 6 but the kinds listed
  below as open: 27 to 30 of 30 and 17 to 20 of 20 in each
  (runs/draws-2.rst).
* The own checks pass at both levels: flat timing across the hierarchy,
  scan shift through all chains, four-state reset, reset assertion,
  utilization, channels, pins, clock insertion and skew, and the SLVT share.

Open and not covered:

* The DRC deck samples windows in each run. The six draws at the top
  covered at least 664 of its 1,344 windows (49%); those not checked are
  listed in runs/excerpts/gemm_top-drc-windows.txt.
* Mutants that survive the top's bench. Accumulator overflow in an element
  (18, 19, 26, 27 of the draws) needs about 136,000 cycles, beyond the
  bench's time, and the tile's own bench catches it. Stale tags after a
  reset, the step gate's reset term, an element's early copy, the drain
  select's reset value, the coefficient slot and three more change nothing
  that the ports show, by probes and arguments that cover the bench's runs
  (runs/mutants-top-1.rst to runs/mutants-top-6.rst, runs/draws-2.rst).
* The views' read-back times a tile's scan output to the top's scan output
  at +2.7 ps in the func mode, where the sign-off gives +42.1 ps. With the
  sign-off's own extraction the read-back gives -3.8 ps, so the two timers,
  not the extractions, differ; the cause was not found (runs/views-3.rst).
* The tile's route-stage ECO reads hold before its extraction reaches the
  timer, so its margin acts on unextracted wires; the tile's hold at
  sign-off (+8.7 ps) comes from the sign-off's own extraction.
* CI was not run on this commit before it landed.
* The SRAMs have a typical-only timing model, so paths through them are
  estimates (derated by 10%), and the sign-off takes them as black boxes
  with their LEF pins in DRC and LVS.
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
