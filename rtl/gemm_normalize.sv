module gemm_normalize
  import gemm_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   cfg_width,
  input  logic         stream_start,
  input  logic [1:0]   stat_ready,
  input  logic [1:0]   stat_stream_end,
  output logic         stat_rd_set,
  output logic [3:0]   stat_rd_row,
  input  logic [24:0]  stat_mean_q9,
  input  logic [15:0]  stat_m1,
  input  logic [4:0]   stat_e,
  output logic [1:0]   stat_release,
  input  logic [31:0]  buf_filled,
  output logic         buf_rd_req,
  output logic         buf_rd_buffer,
  output logic [3:0]   buf_rd_colblock,
  output logic [3:0]   buf_rd_pair,
  output logic [1:0]   buf_rd_group,
  output logic         buf_rd_last,
  input  logic         buf_rd_valid,
  input  logic [127:0] buf_rd_data,
  input  logic         gb_req,
  input  logic         gb_write,
  input  logic [8:0]   gb_column,
  input  logic [31:0]  gb_wdata,
  output logic         gb_done,
  output logic [31:0]  gb_rdata,
  output logic         res_valid,
  output logic [15:0]  res_data,
  input  logic         res_ready,
  output logic         res_transfer,
  output logic         stream_done
);

  // A word is read only when its four transfers have room in the result
  // queue, counting the words in flight. Fourteen stored entries behind the
  // head keep one word every four cycles going for a buffer read latency of
  // up to four cycles.
  localparam int QUEUE_DEPTH = 14;
  localparam int QUEUE_SLOTS = QUEUE_DEPTH + 1;
  localparam int TAG_DEPTH = 4;
  localparam logic [4:0] ISSUE_LIMIT = 5'(QUEUE_SLOTS - 4);

  // read position
  logic       block_parity;
  logic [3:0] read_colblock;
  logic [3:0] read_pair;
  logic [1:0] read_group;
  logic [1:0] read_wait;
  logic [4:0] reserved;
  logic [1:0] releasing;
  logic [3:0] last_colblock;
  logic       colblock_last_word;
  logic       block_last_word;
  logic       issue;
  logic       transfer;

  assign last_colblock = (4'd2 << cfg_width) - 4'd1;
  assign colblock_last_word = read_pair == 4'(PAIRS - 1) && read_group == 2'd0;
  assign block_last_word = colblock_last_word && read_colblock == last_colblock;
  assign issue = stat_ready[block_parity]
              && !releasing[block_parity]
              && buf_filled[{block_parity, read_colblock}]
              && read_wait == 2'd0
              && reserved <= ISSUE_LIMIT;
  assign transfer = res_valid && res_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || stream_start) begin
      block_parity <= 1'b0;
      read_colblock <= 4'd0;
      read_pair <= 4'd0;
      read_group <= 2'd3;
    end else if (issue) begin
      read_group <= read_group - 2'd1;
      if (read_group == 2'd0) begin
        read_pair <= read_pair + 4'd1;
        if (read_pair == 4'(PAIRS - 1)) begin
          if (read_colblock == last_colblock) begin
            read_colblock <= 4'd0;
            block_parity <= !block_parity;
          end else begin
            read_colblock <= read_colblock + 4'd1;
          end
        end
      end
    end
  end

  // The stream ends with the transfer that frees the last slot after its
  // last word was read.
  logic stream_ending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_wait <= 2'd0;
      reserved <= 5'd0;
      releasing <= 2'b00;
      stream_ending <= 1'b0;
    end else begin
      if (issue && block_last_word && stat_stream_end[block_parity])
        stream_ending <= 1'b1;
      else if (transfer && reserved == 5'd1)
        stream_ending <= 1'b0;
      if (issue)
        read_wait <= 2'd3;
      else if (read_wait != 2'd0)
        read_wait <= read_wait - 2'd1;
      reserved <= reserved + (issue ? 5'd4 : 5'd0) - (transfer ? 5'd1 : 5'd0);
      for (int set = 0; set < 2; set++) begin
        if (issue && block_last_word && block_parity == 1'(set))
          releasing[set] <= 1'b1;
        else if (stat_release[set])
          releasing[set] <= 1'b0;
      end
    end
  end

  // buffer read request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buf_rd_req <= 1'b0;
      buf_rd_last <= 1'b0;
    end else begin
      buf_rd_req <= issue;
      buf_rd_last <= issue && colblock_last_word;
    end
  end

  always_ff @(posedge clk) begin
    buf_rd_buffer <= block_parity;
    buf_rd_colblock <= read_colblock;
    buf_rd_pair <= read_pair;
    buf_rd_group <= read_group;
  end

  // words in flight
  logic [1:0] tag_group [TAG_DEPTH];
  logic [3:0] tag_colblock [TAG_DEPTH];
  logic [3:0] tag_pair [TAG_DEPTH];
  logic       tag_set [TAG_DEPTH];
  logic       tag_block_last [TAG_DEPTH];
  logic [1:0] tag_write;
  logic [1:0] tag_read;
  logic [2:0] tag_count;

  for (genvar entry = 0; entry < TAG_DEPTH; entry++) begin : g_tag
    logic       tag_clk;
    logic [1:0] group;
    logic [3:0] colblock;
    logic [3:0] pair;
    logic       set;
    logic       block_last;

    gemm_clock_gate u_tag_gate (
      .clk(clk),
      .enable(issue && tag_write == 2'(entry)),
      .scan_en(scan_en),
      .gated_clk(tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      group <= read_group;
      colblock <= read_colblock;
      pair <= read_pair;
      set <= block_parity;
      block_last <= block_last_word;
    end

    assign tag_group[entry] = group;
    assign tag_colblock[entry] = colblock;
    assign tag_pair[entry] = pair;
    assign tag_set[entry] = set;
    assign tag_block_last[entry] = block_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_write <= 2'd0;
      tag_read <= 2'd0;
      tag_count <= 3'd0;
    end else begin
      if (issue)
        tag_write <= tag_write + 2'd1;
      if (buf_rd_valid)
        tag_read <= tag_read + 2'd1;
      tag_count <= tag_count + 3'(issue) - 3'(buf_rd_valid);
    end
  end

  tags_in_range: assert property (@(posedge clk) disable iff (!rst_n)
    !(issue && tag_count == 3'(TAG_DEPTH)) && !(buf_rd_valid && tag_count == 3'd0));

  // word split into transfers, row 4q+3 first
  // The first transfer is taken straight from the buffer's read data
  // register and the other three from the word held here.
  logic [95:0] word;
  logic [1:0]  word_count;
  logic [1:0]  word_group;
  logic        word_set;
  logic        word_block_last;
  logic        word_clk;

  gemm_clock_gate u_word_gate (
    .clk(clk),
    .enable(buf_rd_valid),
    .scan_en(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= buf_rd_data[95:0];
    word_group <= tag_group[tag_read];
    word_set <= tag_set[tag_read];
    word_block_last <= tag_block_last[tag_read];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      word_count <= 2'd0;
    else if (buf_rd_valid)
      word_count <= 2'd3;
    else if (word_count != 2'd0)
      word_count <= word_count - 2'd1;
  end

  word_spacing: assert property (@(posedge clk) disable iff (!rst_n)
    buf_rd_valid |-> word_count == 2'd0);

  logic        split_valid;
  logic [31:0] split_values;
  logic        split_pair_first;
  logic        split_block_last;

  always_comb begin
    case ({buf_rd_valid, word_count})
      3'b0_11: split_values = word[95:64];
      3'b0_10: split_values = word[63:32];
      3'b0_01: split_values = word[31:0];
      default: split_values = buf_rd_data[127:96];
    endcase
  end

  assign split_valid = buf_rd_valid || word_count != 2'd0;
  assign split_pair_first = buf_rd_valid && tag_group[tag_read] == 2'd3;
  assign split_block_last = word_block_last && word_count == 2'd1;

  assign stat_rd_set = buf_rd_valid ? tag_set[tag_read] : word_set;
  assign stat_rd_row = buf_rd_valid ? {tag_group[tag_read], 2'd3} : {word_group, word_count - 2'd1};

  // The set is released once the last transfer of its block has taken its
  // statistics, a few cycles before that transfer's results are complete.
  always_ff @(posedge clk) begin
    if (!rst_n)
      stat_release <= 2'b00;
    else if (split_valid && split_block_last)
      stat_release <= word_set ? 2'b10 : 2'b01;
    else
      stat_release <= 2'b00;
  end

  // gamma and beta memory
  // A pair's gamma and beta are read when its first word arrives, which
  // brings them to the product stage with that word's first transfer
  // whatever the buffer latency.
  typedef enum logic [1:0] {
    GB_IDLE,
    GB_READ,
    GB_WAIT,
    GB_WRITE
  } gb_state_t;

  gb_state_t    gb_state;
  logic [8:0]   gb_column_held;
  logic         gb_write_held;
  logic [31:0]  gb_wdata_held;
  logic [255:0] gb_word;
  logic         coefficient_read;
  logic         gb_read_go;
  logic         gb_write_go;
  logic         sram_ce;
  logic         sram_we;
  logic [5:0]   sram_addr;
  logic         sram_for_gb;
  logic [1:0]   sram_slot;
  logic [255:0] sram_rdata;
  logic         coefficient_arriving;
  logic         gb_arriving;
  logic [1:0]   arriving_slot;
  logic [63:0]  coefficient_next;
  logic [63:0]  coefficient;

  assign coefficient_read = buf_rd_valid && tag_group[tag_read] == 2'd3;
  assign gb_read_go = gb_state == GB_READ && !coefficient_read;
  assign gb_write_go = gb_state == GB_WRITE && !coefficient_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
    end else begin
      sram_ce <= coefficient_read || gb_read_go || gb_write_go;
      sram_we <= gb_write_go;
    end
  end

  always_ff @(posedge clk) begin
    if (coefficient_read) begin
      sram_addr <= {tag_colblock[tag_read], tag_pair[tag_read][3:2]};
      sram_for_gb <= 1'b0;
      sram_slot <= tag_pair[tag_read][1:0];
    end else if (gb_read_go || gb_write_go) begin
      sram_addr <= gb_column_held[8:3];
      sram_for_gb <= 1'b1;
    end
  end

  gemm_sram_64x256 u_sram (
    .clk(clk),
    .ce(sram_ce),
    .we(sram_we),
    .addr(sram_addr),
    .wdata(gb_word),
    .rdata(sram_rdata)
  );

  // read data is valid only in the cycle after a read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coefficient_arriving <= 1'b0;
      gb_arriving <= 1'b0;
    end else begin
      coefficient_arriving <= sram_ce && !sram_we && !sram_for_gb;
      gb_arriving <= sram_ce && !sram_we && sram_for_gb;
    end
  end

  always_ff @(posedge clk) begin
    arriving_slot <= sram_slot;
  end

  logic coefficient_next_clk;

  gemm_clock_gate u_coefficient_next_gate (
    .clk(clk),
    .enable(coefficient_arriving),
    .scan_en(scan_en),
    .gated_clk(coefficient_next_clk)
  );

  always_ff @(posedge coefficient_next_clk) begin
    coefficient_next <= sram_rdata[64*arriving_slot +: 64];
  end

  // register access
  logic gb_held_clk;

  gemm_clock_gate u_gb_held_gate (
    .clk(clk),
    .enable(gb_state == GB_IDLE && gb_req),
    .scan_en(scan_en),
    .gated_clk(gb_held_clk)
  );

  always_ff @(posedge gb_held_clk) begin
    gb_column_held <= gb_column;
    gb_write_held <= gb_write;
    gb_wdata_held <= gb_wdata;
  end

  // A write merges the new column into the word read before it, and the
  // merge repeats while the write waits for a free cycle.
  for (genvar slot = 0; slot < 8; slot++) begin : g_gb_slot
    logic        slot_clk;
    logic [31:0] slot_word;

    gemm_clock_gate u_slot_gate (
      .clk(clk),
      .enable(gb_arriving || (gb_state == GB_WRITE && gb_column_held[2:0] == 3'(slot))),
      .scan_en(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (gb_arriving)
        slot_word <= sram_rdata[32*slot +: 32];
      else
        slot_word <= gb_wdata_held;
    end

    assign gb_word[32*slot +: 32] = slot_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gb_state <= GB_IDLE;
      gb_done <= 1'b0;
    end else begin
      gb_done <= 1'b0;
      case (gb_state)
        GB_IDLE: begin
          if (gb_req)
            gb_state <= GB_READ;
        end
        GB_READ: begin
          if (gb_read_go)
            gb_state <= GB_WAIT;
        end
        GB_WAIT: begin
          if (gb_arriving) begin
            if (gb_write_held) begin
              gb_state <= GB_WRITE;
            end else begin
              gb_state <= GB_IDLE;
              gb_done <= 1'b1;
            end
          end
        end
        default: begin
          if (gb_write_go) begin
            gb_state <= GB_IDLE;
            gb_done <= 1'b1;
          end
        end
      endcase
    end
  end

  assign gb_rdata = gb_word[32*gb_column_held[2:0] +: 32];

  gb_one_at_a_time: assert property (@(posedge clk) disable iff (!rst_n)
    gb_req |-> gb_state == GB_IDLE);

  // operands
  logic               operand_valid;
  logic signed [15:0] operand_value [2];
  logic signed [24:0] operand_mean;
  logic [13:0]        operand_m1;
  logic [4:0]         operand_e;
  logic               operand_pair_first;

  always_ff @(posedge clk) begin
    if (!rst_n)
      operand_valid <= 1'b0;
    else
      operand_valid <= split_valid;
  end

  always_ff @(posedge clk) begin
    operand_value[0] <= split_values[15:0];
    operand_value[1] <= split_values[31:16];
    operand_mean <= stat_mean_q9;
    operand_m1 <= stat_m1[13:0];
    operand_e <= stat_e;
    operand_pair_first <= split_pair_first;
  end

  // distance from the mean, 9 fraction bits
  logic signed [25:0] difference_next [2];
  logic               difference_valid;
  logic signed [25:0] difference [2];
  logic [13:0]        difference_m1;
  logic [4:0]         difference_e;
  logic               difference_pair_first;

  assign difference_next[0] = (26'(operand_value[0]) <<< 9) - 26'(operand_mean);
  assign difference_next[1] = (26'(operand_value[1]) <<< 9) - 26'(operand_mean);

  always_ff @(posedge clk) begin
    if (!rst_n)
      difference_valid <= 1'b0;
    else
      difference_valid <= operand_valid;
  end

  always_ff @(posedge clk) begin
    difference <= difference_next;
    difference_m1 <= operand_m1;
    difference_e <= operand_e;
    difference_pair_first <= operand_pair_first;
  end

  // scaled by the mantissa
  logic signed [41:0] scaled_next [2];
  logic               scaled_valid;
  logic signed [41:0] scaled [2];
  logic [4:0]         scaled_e;
  logic               scaled_pair_first;

  // m1 always lies in 2^14 to 2^15 - 1, so its top bits are constants
  assign scaled_next[0] = difference[0] * $signed({2'b01, difference_m1});
  assign scaled_next[1] = difference[1] * $signed({2'b01, difference_m1});

  always_ff @(posedge clk) begin
    if (!rst_n)
      scaled_valid <= 1'b0;
    else
      scaled_valid <= difference_valid;
  end

  always_ff @(posedge clk) begin
    scaled <= scaled_next;
    scaled_e <= difference_e;
    scaled_pair_first <= difference_pair_first;
  end

  // shifted by the exponent and saturated to 20 bits
  logic signed [41:0] shifted [2];
  logic signed [19:0] normal_next [2];
  logic               normal_valid;
  logic signed [19:0] normal [2];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      shifted[lane] = scaled[lane] >>> (5'd3 + scaled_e);
      if (shifted[lane] > 42'sd524287)
        normal_next[lane] = 20'sd524287;
      else if (shifted[lane] < -42'sd524288)
        normal_next[lane] = -20'sd524288;
      else
        normal_next[lane] = shifted[lane][19:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      normal_valid <= 1'b0;
    else
      normal_valid <= scaled_valid;
  end

  always_ff @(posedge clk) begin
    normal <= normal_next;
  end

  // the pair's first transfer takes the new gamma and beta into this stage
  logic coefficient_clk;

  gemm_clock_gate u_coefficient_gate (
    .clk(clk),
    .enable(scaled_valid && scaled_pair_first),
    .scan_en(scan_en),
    .gated_clk(coefficient_clk)
  );

  always_ff @(posedge coefficient_clk) begin
    coefficient <= coefficient_next;
  end

  // gamma and beta applied, 20 fraction bits
  // Only the integer part and the two rounding bits of y are kept.
  logic signed [15:0] gamma [2];
  logic signed [15:0] beta [2];
  logic signed [36:0] affine_next [2];
  logic               affine_valid;
  logic signed [16:0] affine_quotient [2];
  logic               affine_half [2];
  logic               affine_sticky [2];

  assign gamma[0] = coefficient[15:0];
  assign beta[0] = coefficient[31:16];
  assign gamma[1] = coefficient[47:32];
  assign beta[1] = coefficient[63:48];
  assign affine_next[0] = normal[0] * gamma[0] + (37'(beta[0]) <<< 12);
  assign affine_next[1] = normal[1] * gamma[1] + (37'(beta[1]) <<< 12);

  always_ff @(posedge clk) begin
    if (!rst_n)
      affine_valid <= 1'b0;
    else
      affine_valid <= normal_valid;
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      affine_quotient[lane] <= affine_next[lane][36:20];
      affine_half[lane] <= affine_next[lane][19];
      affine_sticky[lane] <= affine_next[lane][18:0] != 19'd0;
    end
  end

  // round half to even and saturate to INT8
  logic signed [17:0] rounded [2];
  logic [7:0]         result [2];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      rounded[lane] = 18'(affine_quotient[lane]) + 18'(affine_half[lane] && (affine_sticky[lane] || affine_quotient[lane][0]));
      if (rounded[lane] > 18'sd127)
        result[lane] = 8'h7f;
      else if (rounded[lane] < -18'sd128)
        result[lane] = 8'h80;
      else
        result[lane] = rounded[lane][7:0];
    end
  end

  // result queue
  gemm_result_queue #(
    .WIDTH(16),
    .DEPTH(QUEUE_DEPTH)
  ) u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(affine_valid),
    .in_data({result[1], result[0]}),
    .out_valid(res_valid),
    .out_data(res_data),
    .out_ready(res_ready)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_transfer <= 1'b0;
      stream_done <= 1'b0;
    end else begin
      res_transfer <= transfer;
      stream_done <= transfer && stream_ending && reserved == 5'd1;
    end
  end

endmodule
