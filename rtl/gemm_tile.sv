module gemm_tile
  import gemm_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 step,
  input  logic [PAIRS_PER_TILE-1:0]            drain_shift,
  input  logic [ROWS_PER_TILE*DATA_BITS-1:0]   act_in,
  input  logic [ROWS_PER_TILE*TAG_BITS-1:0]    act_tag_in,
  output logic [ROWS_PER_TILE*DATA_BITS-1:0]   act_out,
  output logic [ROWS_PER_TILE*TAG_BITS-1:0]    act_tag_out,
  input  logic [COLS_PER_TILE*DATA_BITS-1:0]   wgt_in,
  input  logic [COLS_PER_TILE*ACC_BITS-1:0]    drain_in,
  output logic [COLS_PER_TILE*DATA_BITS-1:0]   wgt_out,
  output logic [COLS_PER_TILE*ACC_BITS-1:0]    drain_out,
  input  logic                                 scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TILE_CHAINS-1:0]               scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TILE_CHAINS-1:0]               scan_out
);

  // boundary registers
  logic                      rst_q;
  logic                      step_q;
  logic [PAIRS_PER_TILE-1:0] drain_shift_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      step_q <= 1'b0;
      drain_shift_q <= '0;
    end else begin
      step_q <= step;
      drain_shift_q <= drain_shift;
    end
  end

  // element grid
  // Column COLS_PER_TILE of the activation nets and row ROWS_PER_TILE of the
  // weight and drain nets are the tile's east and south outputs.
  logic [DATA_BITS-1:0] act [ROWS_PER_TILE][COLS_PER_TILE+1];
  logic [TAG_BITS-1:0]  act_tag [ROWS_PER_TILE][COLS_PER_TILE+1];
  logic [DATA_BITS-1:0] wgt [ROWS_PER_TILE+1][COLS_PER_TILE];
  logic [ACC_BITS-1:0]  drain [ROWS_PER_TILE+1][COLS_PER_TILE];

  for (genvar r = 0; r < ROWS_PER_TILE; r++) begin : g_row_port
    assign act[r][0] = act_in[DATA_BITS*r +: DATA_BITS];
    assign act_tag[r][0] = act_tag_in[TAG_BITS*r +: TAG_BITS];
    assign act_out[DATA_BITS*r +: DATA_BITS] = act[r][COLS_PER_TILE];
    assign act_tag_out[TAG_BITS*r +: TAG_BITS] = act_tag[r][COLS_PER_TILE];
  end

  for (genvar c = 0; c < COLS_PER_TILE; c++) begin : g_col_port
    assign wgt[0][c] = wgt_in[DATA_BITS*c +: DATA_BITS];
    assign drain[0][c] = drain_in[ACC_BITS*c +: ACC_BITS];
    assign wgt_out[DATA_BITS*c +: DATA_BITS] = wgt[ROWS_PER_TILE][c];
    assign drain_out[ACC_BITS*c +: ACC_BITS] = drain[ROWS_PER_TILE][c];
  end

  for (genvar r = 0; r < ROWS_PER_TILE; r++) begin : g_row
    for (genvar c = 0; c < COLS_PER_TILE; c++) begin : g_col
      gemm_element u_element (
        .clk,
        .rst_n(rst_q),
        .step(step_q),
        .drain_shift(drain_shift_q[c/2]),
        .scan_en,
        .act_in(act[r][c]),
        .act_tag_in(act_tag[r][c]),
        .wgt_in(wgt[r][c]),
        .drain_in(drain[r][c]),
        .act_out(act[r][c+1]),
        .act_tag_out(act_tag[r][c+1]),
        .wgt_out(wgt[r+1][c]),
        .drain_out(drain[r+1][c])
      );
    end
  end

  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
