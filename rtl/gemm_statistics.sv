module gemm_statistics
  import gemm_pkg::ROWS;
  import gemm_pkg::PAIRS;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  cfg_width,
  input  logic [15:0] cfg_eps,
  input  logic        dv_valid,
  input  logic [31:0] dv_data,
  input  logic [3:0]  dv_row,
  input  logic [3:0]  dv_pair,
  input  logic [3:0]  dv_colblock,
  input  logic        dv_buffer,
  input  logic        dv_block_end,
  input  logic        dv_stream_end,
  output logic [1:0]  stat_ready,
  output logic [1:0]  stat_stream_end,
  input  logic        stat_rd_set,
  input  logic [3:0]  stat_rd_row,
  output logic [24:0] stat_mean_q9,
  output logic [15:0] stat_m1,
  output logic [4:0]  stat_e,
  input  logic [1:0]  stat_release
);

  localparam int SUM_BITS = 25;
  localparam int SUMSQ_BITS = 40;
  localparam int SQUARE_BITS = 49;
  localparam int V_BITS = 50;
  localparam int ROW_TAG_BITS = 7;
  localparam logic [3:0] LAST_ROW = 4'(ROWS - 1);

  // value input
  logic               in_valid;
  logic signed [15:0] in_value [2];
  logic [3:0]         in_row;
  logic               in_first;
  logic               in_finish;
  logic               in_block_end;
  logic               in_stream_end;
  logic               in_buffer;
  logic [3:0]         last_colblock;

  assign last_colblock = (4'd2 << cfg_width) - 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= dv_valid;
  end

  always_ff @(posedge clk) begin
    in_value[0] <= dv_data[15:0];
    in_value[1] <= dv_data[31:16];
    in_row <= dv_row;
    in_first <= dv_colblock == 4'd0 && dv_pair == 4'd0;
    in_finish <= dv_colblock == last_colblock && dv_pair == 4'(PAIRS - 1);
    in_block_end <= dv_block_end;
    in_stream_end <= dv_stream_end;
    in_buffer <= dv_buffer;
  end

  // squares and pair sum
  logic signed [31:0] square_full [2];
  logic signed [16:0] pair_sum;

  assign square_full[0] = in_value[0] * in_value[0];
  assign square_full[1] = in_value[1] * in_value[1];
  assign pair_sum = in_value[0] + in_value[1];

  logic               square_valid;
  logic [30:0]        square_value [2];
  logic signed [16:0] square_pair_sum;
  logic [3:0]         square_row;
  logic               square_first;
  logic               square_finish;
  logic               square_block_end;
  logic               square_stream_end;
  logic               square_buffer;

  always_ff @(posedge clk) begin
    if (!rst_n)
      square_valid <= 1'b0;
    else
      square_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    square_value[0] <= square_full[0][30:0];
    square_value[1] <= square_full[1][30:0];
    square_pair_sum <= pair_sum;
    square_row <= in_row;
    square_first <= in_first;
    square_finish <= in_finish;
    square_block_end <= in_block_end;
    square_stream_end <= in_stream_end;
    square_buffer <= in_buffer;
  end

  // row sums
  // The drain visits the rows in a fixed cycle, so the store is a ring that
  // turns once per value and takes the adder output back at its tail. Its
  // head is the next row's sum. The first pair of a block adds to zero,
  // which also realigns the ring after a reset.
  logic                       ring_clk;
  logic signed [SUM_BITS-1:0] ring_sum [ROWS-1];
  logic [SUMSQ_BITS-1:0]      ring_sumsq [ROWS-1];
  logic signed [SUM_BITS-1:0] base_sum;
  logic [SUMSQ_BITS-1:0]      base_sumsq;
  logic signed [SUM_BITS-1:0] sum_next;
  logic [SUMSQ_BITS-1:0]      sumsq_next;

  logic                       latest_valid;
  logic signed [SUM_BITS-1:0] latest_sum;
  logic [SUMSQ_BITS-1:0]      latest_sumsq;
  logic [3:0]                 latest_row;
  logic                       latest_finish;
  logic                       latest_block_end;
  logic                       latest_stream_end;
  logic                       latest_buffer;

  gemm_clock_gate u_ring_gate (
    .clk(clk),
    .enable(square_valid),
    .scan_en(scan_en),
    .gated_clk(ring_clk)
  );

  assign base_sum = square_first ? '0 : ring_sum[0];
  assign base_sumsq = square_first ? '0 : ring_sumsq[0];
  assign sum_next = base_sum + SUM_BITS'(square_pair_sum);
  assign sumsq_next = base_sumsq + SUMSQ_BITS'(square_value[0]) + SUMSQ_BITS'(square_value[1]);

  always_ff @(posedge ring_clk) begin
    for (int row = 0; row < ROWS - 2; row++) begin
      ring_sum[row] <= ring_sum[row + 1];
      ring_sumsq[row] <= ring_sumsq[row + 1];
    end
    ring_sum[ROWS-2] <= latest_sum;
    ring_sumsq[ROWS-2] <= latest_sumsq;
    latest_sum <= sum_next;
    latest_sumsq <= sumsq_next;
    latest_row <= square_row;
    latest_finish <= square_finish;
    latest_block_end <= square_block_end;
    latest_stream_end <= square_stream_end;
    latest_buffer <= square_buffer;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      latest_valid <= 1'b0;
    else
      latest_valid <= square_valid;
  end

  // A row's update is written one cycle after its read and is back at the
  // head ROWS values later, provided every value follows the row cycle.
  ring_order: assert property (@(posedge clk) disable iff (!rst_n)
    square_valid && !square_first |-> square_row == (latest_row == 4'd0 ? LAST_ROW : latest_row - 4'd1));

  block_end_order: assert property (@(posedge clk) disable iff (!rst_n)
    latest_valid && latest_block_end |-> latest_finish && latest_row == 4'd0);

  // finishing
  // Rows are finished one per cycle as their last values are added. Their
  // set is free by then, because the drain of a block's last column block
  // waits until the normalize has read that buffer's previous block.
  logic                       finish_start;
  logic signed [SUM_BITS-1:0] mean_q9;

  assign finish_start = latest_valid && latest_finish;

  always_comb begin
    case (cfg_width)
      2'd0: mean_q9 = latest_sum <<< 3;
      2'd1: mean_q9 = latest_sum <<< 2;
      2'd2: mean_q9 = latest_sum <<< 1;
      default: mean_q9 = latest_sum;
    endcase
  end

  finish_into_free_set: assert property (@(posedge clk) disable iff (!rst_n)
    finish_start |-> !stat_ready[latest_buffer]);

  // sum squared
  logic signed [2*SUM_BITS-1:0] sum_square_full;
  logic                         square_sum_valid;
  logic [SQUARE_BITS-1:0]       sum_square;
  logic [SUMSQ_BITS-1:0]        square_sum_sumsq;
  logic [ROW_TAG_BITS-1:0]      square_sum_tag;

  assign sum_square_full = latest_sum * latest_sum;

  always_ff @(posedge clk) begin
    if (!rst_n)
      square_sum_valid <= 1'b0;
    else
      square_sum_valid <= finish_start;
  end

  always_ff @(posedge clk) begin
    sum_square <= sum_square_full[SQUARE_BITS-1:0];
    square_sum_sumsq <= latest_sumsq;
    square_sum_tag <= {latest_stream_end, latest_block_end, latest_buffer, latest_row};
  end

  // variance plus epsilon
  // mean_q9^2 is sum^2 x 2^(18 - 2L) and ex2_q18 is sumsq x 2^(18 - L).
  logic [SQUARE_BITS-1:0]  mean_square;
  logic [SQUARE_BITS-1:0]  ex2_q18;
  logic [V_BITS-1:0]       variance_sum;
  logic                    variance_valid;
  logic [V_BITS-1:0]       variance;
  logic [ROW_TAG_BITS-1:0] variance_tag;

  always_comb begin
    case (cfg_width)
      2'd0: begin
        mean_square = sum_square << 6;
        ex2_q18 = SQUARE_BITS'(square_sum_sumsq) << 12;
      end
      2'd1: begin
        mean_square = sum_square << 4;
        ex2_q18 = SQUARE_BITS'(square_sum_sumsq) << 11;
      end
      2'd2: begin
        mean_square = sum_square << 2;
        ex2_q18 = SQUARE_BITS'(square_sum_sumsq) << 10;
      end
      default: begin
        mean_square = sum_square;
        ex2_q18 = SQUARE_BITS'(square_sum_sumsq) << 9;
      end
    endcase
  end

  assign variance_sum = V_BITS'(ex2_q18) - V_BITS'(mean_square) + (V_BITS'(cfg_eps) << 10);

  always_ff @(posedge clk) begin
    if (!rst_n)
      variance_valid <= 1'b0;
    else
      variance_valid <= square_sum_valid;
  end

  always_ff @(posedge clk) begin
    variance <= variance_sum;
    variance_tag <= square_sum_tag;
  end

  // reciprocal square root
  logic                    rsqrt_valid;
  logic [15:0]             rsqrt_mantissa;
  logic [4:0]              rsqrt_exponent;
  logic [ROW_TAG_BITS-1:0] rsqrt_tag;
  logic                    rsqrt_block_end;
  logic                    rsqrt_set;
  logic [3:0]              rsqrt_row;

  gemm_rsqrt #(
    .TAG_BITS(ROW_TAG_BITS)
  ) u_rsqrt (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(variance_valid),
    .in_value(variance),
    .in_tag(variance_tag),
    .out_valid(rsqrt_valid),
    .out_mantissa(rsqrt_mantissa),
    .out_exponent(rsqrt_exponent),
    .out_tag(rsqrt_tag)
  );

  assign rsqrt_block_end = rsqrt_tag[5];
  assign rsqrt_set = rsqrt_tag[4];
  assign rsqrt_row = rsqrt_tag[3:0];

  // The mantissa lies in 2^14 to 2^15 - 1 for every mq, so only its low 14
  // bits are stored.
  mantissa_range: assert property (@(posedge clk) disable iff (!rst_n)
    rsqrt_valid |-> rsqrt_mantissa[15:14] == 2'b01);

  // result sets
  logic signed [24:0] mean_set [2][ROWS];
  logic [13:0]        m1_set [2][ROWS];
  logic [4:0]         e_set [2][ROWS];

  for (genvar set = 0; set < 2; set++) begin : g_set
    for (genvar row = 0; row < ROWS; row++) begin : g_row
      logic               mean_clk;
      logic               scale_clk;
      logic signed [24:0] mean_entry;
      logic [13:0]        m1_entry;
      logic [4:0]         e_entry;

      gemm_clock_gate u_mean_gate (
        .clk(clk),
        .enable(finish_start && latest_buffer == 1'(set) && latest_row == 4'(row)),
        .scan_en(scan_en),
        .gated_clk(mean_clk)
      );

      gemm_clock_gate u_scale_gate (
        .clk(clk),
        .enable(rsqrt_valid && rsqrt_set == 1'(set) && rsqrt_row == 4'(row)),
        .scan_en(scan_en),
        .gated_clk(scale_clk)
      );

      always_ff @(posedge mean_clk) begin
        mean_entry <= mean_q9;
      end

      always_ff @(posedge scale_clk) begin
        m1_entry <= rsqrt_mantissa[13:0];
        e_entry <= rsqrt_exponent;
      end

      assign mean_set[set][row] = mean_entry;
      assign m1_set[set][row] = m1_entry;
      assign e_set[set][row] = e_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_ready <= 2'b00;
      stat_stream_end <= 2'b00;
    end else begin
      for (int set = 0; set < 2; set++) begin
        if (stat_release[set]) begin
          stat_ready[set] <= 1'b0;
          stat_stream_end[set] <= 1'b0;
        end else if (rsqrt_valid && rsqrt_block_end && rsqrt_set == 1'(set)) begin
          stat_ready[set] <= 1'b1;
          stat_stream_end[set] <= rsqrt_tag[6];
        end
      end
    end
  end

  release_of_ready_set: assert property (@(posedge clk) disable iff (!rst_n)
    (stat_release & ~stat_ready) == 2'b00);

  scale_into_free_set: assert property (@(posedge clk) disable iff (!rst_n)
    rsqrt_valid |-> !stat_ready[rsqrt_set]);

  // read port
  assign stat_mean_q9 = mean_set[stat_rd_set][stat_rd_row];
  assign stat_m1 = {2'b01, m1_set[stat_rd_set][stat_rd_row]};
  assign stat_e = e_set[stat_rd_set][stat_rd_row];

endmodule
