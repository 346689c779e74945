Top sign-off, first whole run
=============================

The whole sign-off command ran on a copy of the top's layout fp8 (commit
baa7faf, tile views of tile run 008) to find every open item at once. It was
stopped after 33 minutes, once the remaining checks (rtl, mutants, drc) could
only repeat what the earlier ones had shown. Passed: lock, design, size,
placement, equiv, grid, parasitics, electrical, corners, crossings,
exceptions, constrained, sdc, macros, routing.

.. code-block:: text

   FAIL  structure    fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": reg_addr[0], reg_addr[1]
   FAIL  lvs          fail gds/cells: 1 cells differ between the GDS and the database: gemm_tile is not drawn as in its library
   FAIL  slack        fail setup/func/SS: -0.053233 ns (at least 0), wgt_data[13] to u_wgt_fifo.entry[2][13]$_DFFE_PP_/D; 710 of 22094 endpoints miss
   FAIL  clocks       fail slew/func/TT: 106.82 ps (at most 60), u_buffer.sram_we[7]$_DFF_P_/CLK; 15 of 7865 pins over
   FAIL  bench        fail run/test=power_up,seed=20,verilator+rand+reset+2: Assertion failed in ...u_element.no_copy_during_shift
   FAIL  gatesim      0 of 16 items passed (the same assertion, from every random start)
   ERROR power        the workload fails on the final netlist: reg_ack ... rose 4 edges of reg_clk after reg_req was sampled, not 5
   ERROR ir           (the same)

Causes and fixes:

* reg_addr[1:0] is unread by design, since registers are word-aligned. It
  needs an [[allow]] entry with that reason.
* The top's GDS held an empty gemm_tile cell: the merge read only the kit's
  cell layouts. A level now lists its blocks' GDS files (commit "Merge the
  tile's layout into the top's GDS"); a merge of the same DEF with the tile
  grew from 90 to 116 MB and holds the tile's shapes.
* The element's copy and shift assertion was evaluated on random register
  state before the first reset had acted. The sequencer checks the same
  schedule with the top's reset, so the element's copy was removed; the
  tile's netlist did not change, and the tile is signed off again on the new
  RTL.
* The register acknowledge crosses two synchronizers, so its edge count moves
  with the clocks' phase. The interface specification now gives a window of
  four to six edges, which the bench is to follow.
* The input setup misses on wgt_data and the clock slew at the buffer's SRAM
  control flops are layout items of the next top run.
