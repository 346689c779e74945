module gemm_drain_select
  import gemm_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [4:0]                     cfg_shift,

  // south edge of the array
  input  logic [COLS*ACC_BITS-1:0]       drain_south,

  // shift schedule
  input  logic                           drain_valid,
  input  logic [3:0]                     drain_row,
  input  logic [3:0]                     drain_pair,
  input  logic [3:0]                     drain_colblock,
  input  logic                           drain_buffer,
  input  logic                           drain_block_end,
  input  logic                           drain_stream_end,

  // value stream
  output logic                           dv_valid,
  output logic [2*VALUE_BITS-1:0]        dv_data,
  output logic [3:0]                     dv_row,
  output logic [3:0]                     dv_pair,
  output logic [3:0]                     dv_colblock,
  output logic                           dv_buffer,
  output logic                           dv_block_end,
  output logic                           dv_stream_end
);

  localparam int PAIR_BITS = 2 * ACC_BITS;
  localparam int TILE_BITS = COLS_PER_TILE * ACC_BITS;
  localparam int STAGES = 4;

  typedef struct packed {
    logic [3:0] row;
    logic [3:0] pair;
    logic [3:0] colblock;
    logic       buffer;
    logic       block_end;
    logic       stream_end;
  } tag_t;

  // tag pipeline
  // Stage 1 lines up with the cycle in which the shifted value stands at
  // the south edge, one cycle after the shift register.
  logic [STAGES:1] valid_q;
  tag_t            tag_q [1:STAGES];

  always_ff @(posedge clk) begin
    tag_q[1] <= '{row: drain_row, pair: drain_pair, colblock: drain_colblock, buffer: drain_buffer,
                  block_end: drain_block_end, stream_end: drain_stream_end};
    for (int s = 2; s <= STAGES; s++) begin
      tag_q[s] <= tag_q[s-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[STAGES-1:1], drain_valid};
    end
  end

  // pair select within each tile column
  logic [PAIR_BITS-1:0] column_value [TILE_COLS];

  always_ff @(posedge clk) begin
    for (int c = 0; c < TILE_COLS; c++) begin
      column_value[c] <= drain_south[TILE_BITS*c + PAIR_BITS*tag_q[1].pair[1:0] +: PAIR_BITS];
    end
  end

  // tile column select
  logic [PAIR_BITS-1:0] pair_value;

  always_ff @(posedge clk) begin
    pair_value <= column_value[tag_q[2].pair[3:2]];
  end

  // shift and rounding bits
  logic [ACC_BITS-1:0] below_mask;
  logic [ACC_BITS-1:0] half_mask;
  logic [ACC_BITS-1:0] shifted [2];
  logic [1:0]          half;
  logic [1:0]          sticky;

  assign below_mask = ~({ACC_BITS{1'b1}} << cfg_shift);
  assign half_mask = (ACC_BITS'(1) << cfg_shift) >> 1;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      shifted[i] <= $signed(pair_value[ACC_BITS*i +: ACC_BITS]) >>> cfg_shift;
      half[i] <= |(pair_value[ACC_BITS*i +: ACC_BITS] & half_mask);
      sticky[i] <= |(pair_value[ACC_BITS*i +: ACC_BITS] & (below_mask >> 1));
    end
  end

  // round half to even and saturate
  logic [VALUE_BITS-1:0] value [2];

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      logic up;
      logic high;
      logic low;
      up = half[i] & (sticky[i] | shifted[i][0]);
      high = ~shifted[i][ACC_BITS-1] & ((|shifted[i][ACC_BITS-2:VALUE_BITS-1]) | (&shifted[i][VALUE_BITS-2:0] & up));
      low = shifted[i][ACC_BITS-1] & ~(&shifted[i][ACC_BITS-2:VALUE_BITS-1]);
      if (high) begin
        value[i] = {1'b0, {(VALUE_BITS-1){1'b1}}};
      end else if (low) begin
        value[i] = {1'b1, {(VALUE_BITS-1){1'b0}}};
      end else begin
        value[i] = shifted[i][VALUE_BITS-1:0] + VALUE_BITS'(up);
      end
    end
  end

  always_ff @(posedge clk) begin
    dv_data <= {value[1], value[0]};
    dv_row <= tag_q[STAGES].row;
    dv_pair <= tag_q[STAGES].pair;
    dv_colblock <= tag_q[STAGES].colblock;
    dv_buffer <= tag_q[STAGES].buffer;
    dv_block_end <= tag_q[STAGES].block_end;
    dv_stream_end <= tag_q[STAGES].stream_end;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dv_valid <= 1'b0;
    end else begin
      dv_valid <= valid_q[STAGES];
    end
  end

endmodule
