`timescale 1ns/1ps

module gemm_top_xcheck;
  import gemm_pkg::*;

  localparam real PERIOD = 0.889;
  localparam real REGISTER_PERIOD = 4.0;
  localparam int RESET_CYCLES = 16;
  localparam int REGISTER_RESET_CYCLES = 4;
  localparam int CHECKED_CYCLES = 400;
  localparam int REPORTED_ERRORS = 8;

  logic                      clk = 1'b0;
  logic                      rst_n;
  logic                      act_valid;
  logic [ROWS*DATA_BITS-1:0] act_data;
  logic                      act_ready;
  logic                      wgt_valid;
  logic [COLS*DATA_BITS-1:0] wgt_data;
  logic                      wgt_ready;
  logic                      res_valid;
  logic [2*DATA_BITS-1:0]    res_data;
  logic                      res_ready;
  logic                      reg_clk = 1'b0;
  logic                      reg_rst_n;
  logic                      reg_req;
  logic                      reg_write;
  logic [31:0]               reg_addr;
  logic [31:0]               reg_wdata;
  logic                      reg_ack;
  logic [31:0]               reg_rdata;
  logic                      scan_en;
  logic                      scan_mode;
  logic [SCAN_CHAINS-1:0]    scan_in;
  logic [SCAN_CHAINS-1:0]    scan_out;

  gemm_top dut (.*);

  // the register clock is started off the compute clock's edges, as the
  // clocks are asynchronous
  always #(PERIOD / 2) clk = ~clk;
  initial begin
    #0.37;
    forever #(REGISTER_PERIOD / 2) reg_clk = ~reg_clk;
  end

  // Each domain is checked from the end of its reset's minimum length.
  logic compute_checked = 1'b0;
  logic register_checked = 1'b0;
  int   errors = 0;
  int   compute_cycles = 0;
  int   register_cycles = 0;

  always @(negedge clk) begin
    if (compute_checked) begin
      compute_cycles++;
      if ($isunknown({act_ready, wgt_ready, res_valid})) begin
        errors++;
        if (errors <= REPORTED_ERRORS) begin
          $display("xcheck: clk cycle %0d after reset: act_ready %b, wgt_ready %b, res_valid %b",
                   compute_cycles, act_ready, wgt_ready, res_valid);
        end
      end
    end
  end

  always @(negedge reg_clk) begin
    if (register_checked) begin
      register_cycles++;
      if ($isunknown(reg_ack)) begin
        errors++;
        if (errors <= REPORTED_ERRORS) $display("xcheck: reg_clk cycle %0d after reset: reg_ack %b", register_cycles, reg_ack);
      end
    end
  end

  // Data is unknown throughout, and the valid and request inputs are
  // unknown while their domain is in reset.
  initial begin
    act_data = 'x;
    wgt_data = 'x;
    reg_write = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 'x;
    act_valid = 1'bx;
    wgt_valid = 1'bx;
    res_ready = 1'bx;
    reg_req = 1'bx;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
  end

  // The design's assertions speak of a design that has been reset, so they
  // are off until both resets have taken effect. At power-up rst_n is
  // released only once reg_rst_n has been low for 4 cycles of reg_clk.
  initial $assertoff;

  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    wait (register_checked);
    @(negedge clk);
    $asserton;
    compute_checked = 1'b1;
    rst_n = 1'b1;
    act_valid = 1'b0;
    wgt_valid = 1'b0;
    for (int cycle = 0; cycle < CHECKED_CYCLES; cycle++) begin
      res_ready = 1'($urandom);
      @(negedge clk);
    end
    compute_checked = 1'b0;

    if (errors != 0 || register_cycles == 0) begin
      $error("XCHECK FAIL: gemm_top, %0d unknown control outputs in %0d clk and %0d reg_clk cycles",
             errors, compute_cycles, register_cycles);
    end else begin
      $display("XCHECK PASS: gemm_top, act_ready, wgt_ready, res_valid known in %0d clk cycles and reg_ack in %0d reg_clk cycles after reset",
               compute_cycles, register_cycles);
    end
    $finish;
  end

  initial begin
    repeat (REGISTER_RESET_CYCLES) @(negedge reg_clk);
    register_checked = 1'b1;
    reg_rst_n = 1'b1;
    reg_req = 1'b0;
  end

endmodule
