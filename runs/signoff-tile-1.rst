Tile sign-off, first whole run
==============================

The whole sign-off command ran once on the tile's layout of run 005
(commit 0ed94ca), from a copy of its synthesized netlist, DEF and GDS, with
six cores. Every check passed but one:

.. code-block:: text

   PASS  slack        30 of 30 items passed
   PASS  clocks       10 of 10 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      14 of 14 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: 13110 markers lie in 11 rules that stock blocks break too, and are not judged
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for gemm_tile: run once with --record, and commit it
   SIGNOFF FAIL gemm_tile (not signed off): 26 passed; failed: record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func SS
     - 36.6 ps
   * - hold slack, func FF
     - 4.6 ps
   * - clock latency, SS
     - 170 ps
   * - clock skew
     - 9.7 ps
   * - lines and branches covered
     - 100%, 100%
   * - mutants caught
     - 100% of both draws
   * - power (tile workload)
     - 15.9 mW
   * - IR drop
     - 0.33% (limit 1.0%)
   * - die
     - 72.9 x 72.9 um, 60.0% utilization

The only failure is the missing record of figures, which a later run with
``--record`` writes. The DRC deck ran on 36 of the die's 64 windows, as the
command does on a die of this size. Fast-corner hold at 4.6 ps left little
margin, which run 006 widened with a hold round on extracted wires.
