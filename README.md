# Thielsen-GEMM

Thielsen-GEMM is an output-stationary INT8 matrix-multiply block with a
layer-norm epilogue, hardened on ASAP7 at 1.125 GHz. Sixteen tiles of 4 x 8
multiply-accumulate elements form a 16 x 32 array that performs 512 MACs per
cycle. The top level requantizes the drained accumulators to INT16, keeps
per-row statistics, holds each row block in one of two SRAM ping-pong
buffers and normalizes it with per-column gamma and beta into INT8 results,
two per cycle. The tile is hardened once and placed 16 times; the top holds
the tiles, nine SRAMs and its own logic.

![gemm_top layout: 16 tiles in the north, nine SRAMs along the south edge](runs/113-top-final.png)

## Status

Both levels are signed off. The figures below come from commit 5222f6f
(RTL as of d2c3a8b; the layouts are unchanged through e83e73b) and name the run that made them; the records are in
runs/.

* **gemm_tile: SIGNOFF PASS** from the sign-off command on its layout of run
  008, rebuilt byte for byte from the committed files (runs/signoff-tile-3.rst).
* **gemm_top: SIGNOFF PASS** on run 113, with the tile's views and the
  tile's own passing run (runs/113-top-signoff.rst).
* The project's own checks pass at both levels: flat timing across the
  hierarchy at SS and FF, a scan shift simulation through all 20 chains of
  the top and the 4 of the tile, a four-state simulation of the control
  outputs after reset, reset assertion timing, utilization, channels, pin
  edges, clock insertion and skew, and the SLVT share.
* `make signoff` from a clean checkout rebuilds both levels to the same
  layouts and passes the sign-off and the own checks at both
  (runs/signoff-clean-1.rst).
* CI (`.ci/run`) passes: 12 of 12 steps in a fresh clone with an empty HOME,
  in 18 minutes, 15 of them the top's bench, coverage and mutants.

The RTL is frozen at commit d2c3a8b, the RTL of both signed layouts. A
later RTL change needs a reason from a report, a review or a failing test,
named in its commit message and in the run record that follows it.

Open and not covered:

* The DRC deck of the sign-off samples windows: its run covered 269 of the
  top's 1,344 windows and 36 of the tile's 64. Other seeds were not run.
* The SRAMs have a typical-only timing model, so paths through them are
  estimates (derated by 10%), and the sign-off takes them as black boxes
  with their LEF pins in DRC and LVS.
* The locked `cells` setting of both levels is a planning ceiling, twice
  the specification's planned cell count; the plan's section on sizes
  judges the counts against the specification's estimates.

## Targets and results

| Target (specification) | gemm_tile | gemm_top | Run |
|---|---|---|---|
| 1.125 GHz (889 ps) at SS, setup | +50.6 ps | +8.0 ps | 008, 113 |
| hold at SS and FF | +8.7 ps (FF) | +14.4 ps (FF) | 008, 113 |
| flat timing across the hierarchy | | setup +7.7 ps (SS), hold +8.7 ps (FF) | 113 |
| worst accumulate loop, SS / FF | | setup +85.3 ps / hold +41.1 ps (flat) | 113 |
| shape | square die, 72.90 x 72.90 um | rectangular die, 319.25 x 413.64 um | 008, 113 |
| utilization 60% (tile), 54% (top, flat) | 60.3% | 54.7% | 008, 113 |
| channels between tiles at most 12 um | | 3.996 um | 113 |
| routing layers | M1 to M6 | M1 to M7, supplies on M8 and M9 | 008, 113 |
| pins: weights north, activations and register port west, results south, clock at the south-west corner | met | met (west 273, corner 2, south 18, north 258) | 008, 113 |
| insertion delay at most 350 ps (tile), 595 ps (to any flop) | 149.1 ps | 522.0 ps (SS) | 008, 113 |
| skew at most 80 ps (tile), 100 ps (block) | 35.3 ps | 55.6 ps (SS) | 008, 113 |
| SLVT at most 32% of cells | 1.0% | 15.6% | 008, 113 |
| static IR drop, 1.0% tile and 2.0% top share of 3% | 0.35% | 1.71% (VDD), 1.09% (VSS) | 008, 113 |
| 512 MACs per cycle, 2 results per cycle (workload, K = 256, W = 512) | | 511.03 MACs, 2.000 results per cycle | top bench |
| about 25,000 cells a tile, 20,000 at the top, 420,000 in all | 18,838 synthesized, 21,050 placed | 29,307 synthesized, 59,737 placed; 396,537 placed in all | 008, 113 |
| power (workload, TT) | 15.9 mW | 337.8 mW, the tiles and SRAMs included | 008, 113 |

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
| `make signoff` | every level from a clean build, then the sign-off command and the own checks |
| `signoff run signoff/gemm_tile.toml` | the sign-off of one level |

Build results go to `build/`, which may be a link to a folder elsewhere.

## Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| model/ | the reference model and the 64x256 SRAM's behavioural model |
| tb/ | testbenches and the make includes of the checks |
| constraints/ | SDC by level, with the func and shift modes |
| flow/ | the layout flow: common library, stages, and settings per level |
| tools/ | everything that names the tools, with their versions |
| signoff/ | sign-off configurations, locked limits, open items, own checks |
| doc/ | plan, interface specification, integration notes, design review |
| runs/ | the table of runs, run records, layout pictures, report excerpts |
