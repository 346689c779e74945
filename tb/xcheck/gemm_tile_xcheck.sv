`timescale 1ns/1ps

module gemm_tile_xcheck;
  import gemm_pkg::*;

  localparam real PERIOD = 0.889;
  localparam int RESET_CYCLES = 4;
  localparam int CHECKED_CYCLES = 200;
  localparam int REPORTED_ERRORS = 8;

  logic                                 clk = 1'b0;
  logic                                 rst_n;
  logic                                 step;
  logic [PAIRS_PER_TILE-1:0]            drain_shift;
  logic [ROWS_PER_TILE*DATA_BITS-1:0]   act_in;
  logic [ROWS_PER_TILE*TAG_BITS-1:0]    act_tag_in;
  logic [ROWS_PER_TILE*DATA_BITS-1:0]   act_out;
  logic [ROWS_PER_TILE*TAG_BITS-1:0]    act_tag_out;
  logic [COLS_PER_TILE*DATA_BITS-1:0]   wgt_in;
  logic [COLS_PER_TILE*ACC_BITS-1:0]    drain_in;
  logic [COLS_PER_TILE*DATA_BITS-1:0]   wgt_out;
  logic [COLS_PER_TILE*ACC_BITS-1:0]    drain_out;
  logic                                 scan_en;
  logic [TILE_CHAINS-1:0]               scan_in;
  logic [TILE_CHAINS-1:0]               scan_out;

  gemm_tile dut (.*);

  always #(PERIOD / 2) clk = ~clk;

  // control outputs: the valid bit of each row's tag
  function automatic logic [ROWS_PER_TILE-1:0] valid_out();
    for (int row = 0; row < ROWS_PER_TILE; row++) valid_out[row] = act_tag_out[TAG_BITS*row+TAG_VALID];
  endfunction

  int errors = 0;
  int checked = 0;

  task automatic check(input string phase, input int cycle);
    logic [ROWS_PER_TILE-1:0] valid;
    valid = valid_out();
    checked++;
    if ($isunknown(valid) || valid != '0) begin
      errors++;
      if (errors <= REPORTED_ERRORS) $display("xcheck: %s cycle %0d: act_tag_out valid bits are %b", phase, cycle, valid);
    end
  endtask

  initial begin
    // Data stays unknown throughout. In reset the controls are unknown too,
    // since the array's reset must not rely on them.
    act_in = 'x;
    wgt_in = 'x;
    drain_in = 'x;
    scan_in = 'x;
    scan_en = 1'b0;
    step = 1'bx;
    drain_shift = 'x;
    act_tag_in = 'x;
    rst_n = 1'b0;

    repeat (RESET_CYCLES) @(negedge clk);
    check("reset", RESET_CYCLES);

    // After reset the lanes carry no valid operand, and step and the drain
    // shifts are driven as the sequencer may drive them.
    rst_n = 1'b1;
    for (int cycle = 0; cycle < CHECKED_CYCLES; cycle++) begin
      step = 1'($urandom);
      drain_shift = PAIRS_PER_TILE'($urandom);
      for (int row = 0; row < ROWS_PER_TILE; row++) begin
        act_tag_in[TAG_BITS*row +: TAG_BITS] = {2'bxx, 1'b0};
      end
      @(negedge clk);
      check("after reset", cycle);
    end

    if (errors != 0) begin
      $error("XCHECK FAIL: gemm_tile, %0d of %0d checked cycles with an unknown or set valid bit", errors, checked);
    end else begin
      $display("XCHECK PASS: gemm_tile, act_tag_out valid bits known and low in %0d cycles from the end of a %0d-cycle reset",
               checked, RESET_CYCLES);
    end
    $finish;
  end

endmodule
