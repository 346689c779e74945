Tile sign-off on a rebuilt layout
=================================

The tile was rebuilt from the committed files on a new machine (make final
views BLOCK=gemm_tile, four threads) and the whole sign-off command ran on
it with eight cores, comparing its figures with runs/signoff.csv, in 5
minutes. The layout's DEF and its timing views came out byte for byte as
those of run 008, so the recorded figures stand; only the GDS differs, in
its time stamp. Verdict (the full list is in
runs/excerpts/gemm_tile-signoff.txt):

.. code-block:: text

   PASS  slack        30 of 30 items passed
   PASS  gatesim      14 of 14 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       14 of 14 items passed
   figures: synth_cells=18838 die_area_um2=5314.4 core_area_um2=5158.1 cell_area_um2=3086.2
            wire_length_um=70678 power_mw=15.911 period_ns=0.889 setup_slack_ns=0.050604
            hold_slack_ns=0.008724 timed_endpoints=15736 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS gemm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
