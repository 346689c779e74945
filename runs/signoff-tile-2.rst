Tile sign-off, recorded run
===========================

The whole sign-off command ran on the tile's layout of run 008 (LVT
synthesis, commit e487175 and the flow as of f84b0f3) with six cores and
``--record``, in 13 minutes 48 seconds. Its verdict:

.. code-block:: text

   PASS  slack        30 of 30 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 36 of the die's 64 windows; --seed draws others
           note: 13201 markers lie in 11 rules that stock blocks break too, and are not judged
   N/A   record       12 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gemm_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 005 (first whole run)
     - Run 008 (this run)
   * - synthesized cells
     - 18,742
     - 18,838
   * - setup slack, SS
     - 36.6 ps
     - 50.6 ps
   * - hold slack, FF
     - 4.6 ps
     - 8.7 ps
   * - cell area
     - 3,073 um2
     - 3,086 um2
   * - power (tile workload)
     - 15.9 mW
     - 15.9 mW

The full list of checks is in runs/excerpts/gemm_tile-signoff.txt. The
figures written to runs/signoff.csv are the ones that later runs are held to.
The DRC deck reads 36 of the 64 windows of the die, and markers of the 11
rules that stock blocks also break are not judged.

After the element's copy and shift assertion moved to the sequencer (commit
9451faf), whose netlist is byte for byte the same, the whole run was
repeated on the new RTL with ``--record``: SIGNOFF PASS again, 26 passed, in
the same figures. runs/excerpts/gemm_tile-signoff.txt holds that run's
lines.
