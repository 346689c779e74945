# Thielsen-GEMM

Thielsen-GEMM is an output-stationary INT8 matrix-multiply block with a
layer-norm epilogue, hardened on ASAP7 at 1.125 GHz. Sixteen tiles of 4 x 8
multiply-accumulate elements form a 16 x 32 array that performs 512 MACs per
cycle. The top level requantizes the drained accumulators to INT16, keeps
per-row statistics, holds each row block in one of two SRAM ping-pong
buffers and normalizes it with per-column gamma and beta into INT8 results,
two per cycle. The tile is hardened once and placed 16 times; the top holds
the tiles, nine SRAMs and its own logic.

![gemm_top layout of run 122: the 16 tiles in the north, the nine SRAMs along the south edge, the top's own cells coloured by unit](runs/122-top-units.png)

## Release 1.2

Release 1.2 takes the repair cells out of both levels at their causes, on
the frozen RTL and with the constraints' budgets unchanged
(runs/116-area-power-recovery.rst). The route stage no longer buffers nets
against crosstalk, which no limit asks for. Hold is repaired to margins
measured against the sign-off group by group, with no padding past them,
and the port budgets' reference register is picked on wires. SLVT cells go
back to LVT where setup allows, and the clock trees are built for power.
Both levels were signed off under the release bars from a clean checkout of
commit 6be737d, the tile on its run 015 and the top on run 122
(runs/release-3.rst), and again from a clean checkout of commit 1d024c1,
with the open-items row of the top's utilization in place: the same
verdicts and figures, the DEFs rebuilt byte for byte (runs/release-4.rst).
The tag v1.2 stands on a commit that adds only records and documents to
6be737d. Release 1.1 stays
buildable from commit f449830 (tagged v1.1).

| Target of the release | Release 1.1 | Release 1.2 | Run |
|---|---|---|---|
| gemm_top cell area at most 6,400 um2 | 7,295.6 um2 | 5,729.9 um2 | 122 |
| gemm_top placed standard cells at most 48,000 | 58,062 | 36,802 | 122 |
| gemm_top power at most 330 mW (workload, TT, tiles and SRAMs included) | 337.6 mW | 328.6 mW | 122 |
| gemm_tile cell area and power, lower, within its 59 to 61% band | 3,086.2 um2, 15.91 mW | 3,040.0 um2, 15.49 mW, 59.4% | 015 |

## Targets and results

The tile's figures come from its layout of run 015, the top's from run 122,
both signed at commit 6be737d. Figures from flat timing are marked.

| Target (specification) | gemm_tile | gemm_top | Run |
|---|---|---|---|
| 1.125 GHz (889 ps) at SS, setup | +45.7 ps | +15.1 ps | 015, 122 |
| hold at SS and FF | +4.5 ps (FF) | +5.5 ps (FF) | 015, 122 |
| flat timing across the hierarchy | | setup +20.7 ps (SS), hold +0.6 ps (FF) | 122 |
| worst accumulate loop, SS / FF | | setup +84.1 ps / hold +41.7 ps (flat) | 122 |
| shape | square die, 72.90 x 72.90 um | rectangular die, 319.25 x 413.64 um | 015, 122 |
| utilization 60% (tile), 54% (top, flat) | 59.4% | 52.8%, below the own check's band of 53 to 55% | 015, 122 |
| channels between tiles at most 12 um | | 3.996 um | 122 |
| routing layers | M1 to M6 | M1 to M7, supplies on M8 and M9 | 015, 122 |
| pins: weights north, activations and register port west, results south, clock at the south-west corner | met | met (west 273, corner 2, south 18, north 258) | 015, 122 |
| insertion delay at most 350 ps (tile), 595 ps (to any flop) | 203.2 ps (SS) | 546.8 ps (SS, flat) | 015, 122 |
| skew at most 80 ps (tile), 100 ps (to every flop across the block) | 55.1 ps (SS) | 57.2 ps (SS, flat); neighbouring tiles' mean arrivals within 11.6 ps | 015, 122 |
| SLVT at most 32% of cells | 0.8% | 2.6% | 015, 122 |
| static IR drop, 1.0% tile and 2.0% top share of 3% | 0.30% (VDD), 0.25% (VSS) | 1.66% (VDD), 1.06% (VSS) | 015, 122 |
| 512 MACs per cycle, 2 results per cycle (workload, K = 256, W = 512) | | 511.03 MACs, 2.000 results per cycle | top bench |
| about 25,000 cells a tile, 20,000 at the top, 420,000 in all | 18,838 synthesized, 20,389 placed | 29,355 synthesized, 36,802 placed; 363,026 placed in all | 015, 122 |
| power (workload, TT) | 15.49 mW | 328.6 mW, the tiles and SRAMs included | 015, 122 |

The skew figure is the spread of the clock's arrival over every register of
the block in flat timing; the own clock check, which sees the tiles through
their Liberty views, reads it a few ps wider (the plan's section on the
clock tree).

![gemm_tile layout of run 015: the 4 x 8 elements coloured by row and column](runs/015-tile-elements.png)

## Status

The RTL is frozen at commit d2c3a8b, the RTL of both signed layouts.
Since release 1.2 the top's hand-off views carry the sign-off's extraction,
and its Liberty model, timed under the modes' derates, agrees with flat
timing within 0.7 ps at every operand and result port at SS and FF, where
it read hold up to 23 ps early before (commit fc9281d, runs/views-7.rst).
The layouts and their sign-off did not change. A
later RTL change needs a reason from a report, a review or a failing test,
named in its commit message and in the run record that follows it.

* **gemm_tile: SIGNOFF PASS** under the release bars on its layout of run
  015, built from a clean checkout, with every own check passing.
* **gemm_top: SIGNOFF PASS** under the release bars on run 122, built from
  the same checkout. Every own check passes but the utilization band
  (below), and scan shift, four-state reset and flat timing pass.
* The top's bench catches every mutant of the seven mutants draws at seeds
  0 to 6 but the kinds listed below as open: 27 to 30 of 30 and 17 to 20
  of 20 in each (runs/draws-2.rst). The bench and the reference model are
  unchanged in this release.

Open and not covered:

* The top's utilization, counted flat, is 52.8%, below the own check's band
  of 53 to 55%, which fails. The repair cells that release 1.2 took out
  leave that area spare on the locked outline; no cell was added to stay
  in the band. The plan's section on sizes gives the spare area and the
  smaller outline that a derivative could take. The miss stands in
  signoff/pending as the project's own row `top-utilization`, with its
  figure; the sign-off reads such a row as the project's and judges
  nothing by it, and under the release bars both levels' whole runs gave
  SIGNOFF PASS with the row in place (runs/release-4.rst).
* The hold guard at the operand ports is thin: on run 122 the layout
  session read some of them up to 11.7 ps better than the sign-off, beyond
  their 7 ps margin, and sign-off kept 5.9 ps there.
* 115 delay cells on the top's paths into the tiles' wgt_in pins are
  spare: those paths keep 10 ps of hold at both corners without them. They
  were placed on the clock stage's estimates, and no step takes delay
  cells out again.
* Flat timing reads the top's hold at FF at +0.6 ps into a statistics
  register, where the sign-off reads +17.5 ps on the same path. The whole
  difference is the flat timing's model of gate inputs that switch
  together, which speeds one full adder's output from 24.2 to 9.0 ps;
  with that model off, flat timing reads the sign-off's +17.5 ps
  (runs/flat-1.rst). The adder's two inputs that help make the edge are
  bit 30 of the two squares, which fall together after a pair of values
  both saturated at -32768, 2.3 ps apart in time: the pessimistic reading
  describes a real case. The block meets hold under it, with a thin
  margin.
* The DRC deck samples windows in each run. On run 122 the release run and
  the draws at seeds 1 to 20 covered at least 1,177 of the top's 1,344
  windows (87.6%), with no judged marker; the other 167 are unchecked, 137
  of them over the tile array, whose tile layout was checked whole at its
  own level (runs/draws-4.rst). The tile's four draws on run 015 covered
  all 64 of its windows (runs/draws-3.rst).
* Mutants that survive the top's bench. Accumulator overflow in an element
  (18, 19, 26, 27 of the draws) needs about 136,000 cycles, beyond the
  bench's time, and the tile's own bench catches it. Stale tags after a
  reset, the step gate's reset term, an element's early copy, the drain
  select's reset value, the coefficient slot and three more change nothing
  that the ports show, by probes and arguments that cover the bench's runs
  (runs/mutants-top-1.rst to runs/mutants-top-6.rst, runs/draws-2.rst).
* The views' read-back and the sign-off time output ports whose budget
  counts from a reference register differently: the layout tool takes the
  register's early clock with reconvergence credit, OpenSTA its late clock
  without, 45 ps apart on a scan output (runs/views-4.rst). The views are
  not at fault; the integration notes say so.
* The tile's hand-off views carry the layout tool's extraction, which
  reads the same layout net by net from a third to 1.35 times the
  sign-off's capacitance. The tile's views feed the top's layout, so they
  change with its next layout; until then the top's flat timing, which
  reads the tile through the sign-off's extraction, is their check
  (runs/views-7.rst).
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
