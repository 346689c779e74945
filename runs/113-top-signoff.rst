Run 113: top signed off
=======================

Run 112's layout with the top's M5 to M8 supply stacks held to six rows of
cuts (commit 5222f6f), rebuilt by make from floorplan to GDS. Global routing
left 181 tracks of overflow on 114 gcell edges, none short of tracks, and
detailed routing ended with 0 violations; the routed round
left setup +1.3 ps and hold +14.7 ps in the layout mode. The quick
sign-off passed slack, electrical and IR drop, and the whole sign-off
command, run with ``--record`` on eight cores in 38 minutes, passed every
check (excerpt in runs/excerpts/gemm_top-signoff-2.txt)::

    PASS  slack        42 of 42 items passed
    PASS  crossings    6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 269 of the die's 1344 windows; --seed draws others
    PASS  levels       1 of 1 items passed
    figures: bench_macs_per_cycle=511.03 bench_results_per_cycle=2 synth_cells=29307
             cell_area_um2=7413.9 power_mw=337.76 period_ns=0.889
             setup_slack_ns=0.007967 hold_slack_ns=0.014432
    SIGNOFF PASS gemm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The own checks on the same layout and the run's parasitics::

    CHECK top_utilization PASS: 54.7% (top 7904 um2, tiles 16 x 3110 um2, SRAMs 12792 um2, over 128906 um2 of core)
    CHECK top_channels PASS: channels 3.996 to 3.996 um
    CHECK top_pins PASS: pins by edge: west 273 corner 2 south 18 north 258
    CHECK top_clock PASS: slow: insertion 522.0 ps, skew 55.6 ps, neighbouring tiles 11.1 ps;
          fast: insertion 338.5 ps, skew 34.5 ps, neighbouring tiles 7.6 ps
    CHECK top_vt_share PASS: 15.6% SLVT (9316 of 59737 cells)
    CHECK top_flat_timing PASS: slow: setup 7.7 ps, hold 26.9 ps, accumulate loop setup 85.3 ps
          and hold 93.0 ps; fast: setup 303.5 ps, hold 8.7 ps, accumulate loop setup 444.9 ps
          and hold 41.1 ps
    CHECK reset_assertion PASS
    SCAN SHIFT PASS: 20 chains, 3856 cycles
    XCHECK PASS: gemm_top

==========================  ===================  ===================
Figure                      run 112              run 113
==========================  ===================  ===================
setup slack, SS             +7.4 ps              +8.0 ps
hold slack, FF              +15.1 ps             +14.4 ps
IR drop, VDD / VSS          1.71% / 1.09%        1.71% / 1.09%
DRC markers judged          2,750                0
skew, SS                    47.3 ps              55.6 ps
top cells placed            59,940               59,737
==========================  ===================  ===================

Not covered: the DRC deck samples windows, so 1,075 of the 1,344 windows
were not checked in this run.
