module gemm_sequencer
  import gemm_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // stream configuration
  input  logic [17:0]              cfg_k,
  input  logic [1:0]               cfg_width,
  input  logic [15:0]              cfg_blocks,
  input  logic                     stream_start,
  input  logic                     stream_stop,

  // input queues
  input  logic [2:0]               act_count,
  input  logic                     act_push,
  output logic                     act_accept_one,
  output logic                     act_accept_two,
  input  logic [2:0]               wgt_count,
  input  logic                     wgt_push,
  output logic                     wgt_accept_one,
  output logic                     wgt_accept_two,
  output logic                     pop,

  // array
  output logic                     step,
  output logic [ROWS*TAG_BITS-1:0] act_tag,
  output logic [PAIRS-1:0]         drain_shift,
  output logic                     step_taken,

  // drain
  input  logic [2*PAIRS-1:0]       buf_filled,
  output logic                     drain_valid,
  output logic [3:0]               drain_row,
  output logic [3:0]               drain_pair,
  output logic [3:0]               drain_colblock,
  output logic                     drain_buffer,
  output logic                     drain_block_end,
  output logic                     drain_stream_end
);

  // schedule offsets
  // Transfer n enters the array on step n, so element (r, c) holds the
  // operands of transfer n - r - c after step n. A pass whose last row-0
  // transfer is n copies element (r, c) on step n + COPY_DELAY + r + c: the
  // operand load, the multiply and the accumulate take one step each. This
  // copy wave spans offsets 0 to ROWS + COLS - 2, and pair j is copied from
  // offset 2j to 2j + ROWS. The last wave starts COPY_DELAY - 1 steps after
  // the last transfer of the last pass, so the stream ends with TAIL_STEPS
  // steps, of which the first TAIL_TRANSFERS still take padding transfers.
  localparam int COPY_DELAY = 3;
  localparam int WAVE_SPAN = ROWS + COLS - 1;
  localparam int WAVE_IDLE = WAVE_SPAN;
  localparam int WAVES = (WAVE_SPAN + ROWS) / (ROWS + 1);
  localparam int TAIL_TRANSFERS = COLS - 1;
  localparam int TAIL_STEPS = COPY_DELAY + WAVE_SPAN - 1;

  logic [3:0] last_pass;

  assign last_pass = {cfg_width == 2'd3, cfg_width[1], |cfg_width, 1'b1};

  // stream position
  logic        running;
  logic [17:0] k_left;
  logic        k_first;
  logic [3:0]  pass_count;
  logic [15:0] block_count;
  logic [15:0] blocks_left;
  logic [5:0]  tail_count;
  logic        in_main;
  logic        transfer_step;
  logic        live;

  assign transfer_step = in_main | (tail_count < 6'(TAIL_TRANSFERS));
  assign live = in_main | (tail_count < 6'(TAIL_STEPS));

  // step state
  logic                step_q;
  logic                pop_q;
  logic [TAG_BITS-1:0] row_tag;
  logic [TAG_BITS-1:0] next_tag;
  logic [1:0]          wave_pipe;
  logic [5:0]          wave_offset [WAVES];
  logic [1:0]          wave_slot;
  logic [PAIRS-1:0]    pair_busy;
  logic [PAIRS-1:0]    pair_full;
  logic [PAIRS-1:0]    pair_begin;
  logic [PAIRS-1:0]    pair_complete;
  logic                copy_clear;
  logic                queues_ready;
  logic                go;

  assign pop = pop_q;
  assign step = step_q;
  assign step_taken = step_q;

  // row-0 tag of the step being decided
  always_comb begin
    next_tag = '0;
    next_tag[TAG_VALID] = in_main;
    next_tag[TAG_FIRST] = in_main & k_first;
    next_tag[TAG_LAST] = in_main & (k_left == '0);
  end

  // copy events of the step being decided
  always_comb begin
    pair_begin = '0;
    pair_complete = '0;
    pair_begin[0] = wave_pipe[1];
    for (int w = 0; w < WAVES; w++) begin
      for (int j = 1; j < PAIRS; j++) begin
        if (wave_offset[w] == 6'(2 * j)) begin
          pair_begin[j] = 1'b1;
        end
      end
      for (int j = 0; j < PAIRS; j++) begin
        if (wave_offset[w] == 6'(2 * j + ROWS)) begin
          pair_complete[j] = 1'b1;
        end
      end
    end
  end

  assign copy_clear = ~|(pair_begin & pair_busy);

  // queue occupancy
  // The step is decided a cycle ahead, so the entry that this cycle's step
  // pops is already spent. A push in this cycle is not counted.
  logic [2:0] act_ahead;
  logic [2:0] wgt_ahead;

  assign act_ahead = act_count - 3'(pop_q);
  assign wgt_ahead = wgt_count - 3'(pop_q);
  assign queues_ready = (act_ahead != '0) & (wgt_ahead != '0);

  assign go = running & live & (~transfer_step | queues_ready) & copy_clear;

  // transfers still accepted
  logic [5:0] tail_left;
  logic [5:0] act_left;
  logic [5:0] wgt_left;

  assign tail_left = transfer_step ? 6'(TAIL_TRANSFERS) - tail_count : '0;
  assign act_left = tail_left + 6'(pop_q) - 6'(act_count);
  assign wgt_left = tail_left + 6'(pop_q) - 6'(wgt_count);
  assign act_accept_one = in_main | (act_left >= 6'd1);
  assign act_accept_two = in_main | (act_left >= 6'd2);
  assign wgt_accept_one = in_main | (wgt_left >= 6'd1);
  assign wgt_accept_two = in_main | (wgt_left >= 6'd2);

  // stop
  // The stream keeps its first row block and every other one of which a
  // port has accepted a transfer. A queue holds at most four transfers
  // beyond the step position, so only the last transfers of a block can
  // reach into the next one. Both outcomes of this cycle's offers are
  // prepared from registers.
  logic        near_end;
  logic        block_first;
  logic        act_two_idle;
  logic        act_two_push;
  logic        wgt_two_idle;
  logic        wgt_two_push;
  logic        act_none;
  logic        wgt_none;
  logic        stop_two;
  logic        stop_none;
  logic        two_fits;
  logic [15:0] block_plus_one;

  assign near_end = (pass_count == last_pass) & (k_left < 18'd4);
  assign block_first = (pass_count == '0) & k_first & (block_count != '0);
  assign act_two_idle = near_end & (act_ahead >= 3'(k_left[1:0]) + 3'd2);
  assign act_two_push = near_end & (act_ahead >= 3'(k_left[1:0]) + 3'd1);
  assign wgt_two_idle = near_end & (wgt_ahead >= 3'(k_left[1:0]) + 3'd2);
  assign wgt_two_push = near_end & (wgt_ahead >= 3'(k_left[1:0]) + 3'd1);
  assign act_none = block_first & (act_ahead == '0);
  assign wgt_none = block_first & (wgt_ahead == '0);
  assign stop_two = (act_push ? act_two_push : act_two_idle) | (wgt_push ? wgt_two_push : wgt_two_idle);
  assign stop_none = act_none & ~act_push & wgt_none & ~wgt_push;
  assign block_plus_one = block_count + 16'd1;
  assign two_fits = blocks_left > 16'd2;

  // block position
  // blocks_left counts the row blocks that the steps have still to begin,
  // so block_count + blocks_left is the stream's length in row blocks. The
  // flag in_main, which gates every step decision, is kept beside it. Their
  // next values are prepared for each outcome of the step and of the stop,
  // so that the late selects (go, the port offers) stay short.
  logic        block_step;
  logic        stopping;
  logic [15:0] left_less_one;
  logic [15:0] left_after_stop;
  logic        main_after_stop;

  assign block_step = go & in_main & (k_left == '0) & (pass_count == last_pass);
  assign stopping = stream_stop & running & in_main;
  assign left_less_one = blocks_left - 16'd1;

  always_comb begin
    if (stop_two) begin
      if (two_fits) begin
        left_after_stop = block_step ? 16'd1 : 16'd2;
      end else begin
        left_after_stop = block_step ? left_less_one : blocks_left;
      end
    end else if (stop_none) begin
      left_after_stop = '0;
    end else begin
      left_after_stop = block_step ? 16'd0 : 16'd1;
    end
  end

  assign main_after_stop = stop_two ? (two_fits | ~block_step | (blocks_left == 16'd2)) : (~stop_none & ~block_step);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_count <= '0;
      blocks_left <= 16'd1;
      in_main <= 1'b1;
    end else if (stream_start) begin
      block_count <= '0;
      blocks_left <= cfg_blocks;
      in_main <= 1'b1;
    end else begin
      if (block_step) begin
        block_count <= block_plus_one;
      end
      if (stopping) begin
        blocks_left <= left_after_stop;
        in_main <= main_after_stop;
      end else if (block_step) begin
        blocks_left <= left_less_one;
        in_main <= blocks_left != 16'd1;
      end
    end
  end

  // step position
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      k_left <= '0;
      k_first <= 1'b0;
      pass_count <= '0;
      tail_count <= '0;
    end else if (stream_start) begin
      running <= 1'b1;
      k_left <= cfg_k - 18'd1;
      k_first <= 1'b1;
      pass_count <= '0;
      tail_count <= '0;
    end else begin
      if (go && in_main) begin
        if (k_left == '0) begin
          k_left <= cfg_k - 18'd1;
          k_first <= 1'b1;
          if (pass_count == last_pass) begin
            pass_count <= '0;
          end else begin
            pass_count <= pass_count + 4'd1;
          end
        end else begin
          k_left <= k_left - 18'd1;
          k_first <= 1'b0;
        end
      end else if (go) begin
        tail_count <= tail_count + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_q <= 1'b0;
      pop_q <= 1'b0;
    end else begin
      step_q <= go;
      pop_q <= go & transfer_step;
    end
  end

  // copy waves
  // wave_pipe holds valid-and-last of the row-0 tags two and three steps
  // back, so its older bit marks the step that starts a copy wave. Each
  // wave then keeps the offset of the next step in a slot of its own.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_tag <= '0;
      wave_pipe <= '0;
      wave_slot <= '0;
      for (int w = 0; w < WAVES; w++) begin
        wave_offset[w] <= 6'(WAVE_IDLE);
      end
    end else if (go) begin
      row_tag <= next_tag;
      wave_pipe <= {wave_pipe[0], row_tag[TAG_VALID] & row_tag[TAG_LAST]};
      for (int w = 0; w < WAVES; w++) begin
        if (wave_offset[w] != 6'(WAVE_IDLE)) begin
          wave_offset[w] <= wave_offset[w] + 6'd1;
        end
      end
      if (wave_pipe[1]) begin
        wave_offset[wave_slot] <= 6'd1;
        wave_slot <= (wave_slot == 2'(WAVES - 1)) ? '0 : wave_slot + 2'd1;
      end
    end
  end

  // activation tags
  // The delay line advances with the array, so row r carries the row-0 tag
  // of r steps before, which matches the feeders' pre-skew.
  logic [TAG_BITS-1:0] tag_line [ROWS];

  always_ff @(posedge clk) begin
    if (step_q) begin
      tag_line[0] <= row_tag;
      for (int r = 1; r < ROWS; r++) begin
        tag_line[r] <= tag_line[r-1];
      end
    end
    if (!rst_n) begin
      for (int r = 0; r < ROWS; r++) begin
        tag_line[r][TAG_VALID] <= 1'b0;
      end
    end
  end

  for (genvar r = 0; r < ROWS; r++) begin : g_tag
    assign act_tag[TAG_BITS*r +: TAG_BITS] = tag_line[r];
  end

  // drain schedule
  // Shifts are decided a cycle ahead like steps, and both reach the
  // elements through one tile register, so a pair may start once its
  // bottom copy was decided in an earlier cycle (pair_full), and a wave may
  // begin a pair once its sixteenth shift was decided in an earlier cycle
  // (pair_busy).
  logic             drain_active;
  logic [3:0]       drain_count;
  logic [3:0]       current_pair;
  logic [3:0]       current_col;
  logic             current_buffer;
  logic             current_block_last;
  logic             current_stream_last;
  logic [3:0]       next_pair;
  logic [3:0]       next_col;
  logic [15:0]      next_block;
  logic [PAIRS-1:0] drain_shift_q;
  logic             run_ends;
  logic             keep_on;
  logic             drain_start;
  logic [3:0]       shift_pair;
  logic [PAIRS-1:0] busy_clear;
  logic [PAIRS-1:0] full_clear;

  assign run_ends = ~drain_active | (drain_count == 4'd15);
  assign keep_on = ~run_ends;
  assign drain_start = run_ends & pair_full[next_pair] & ~buf_filled[{next_block[0], next_col}];
  assign shift_pair = keep_on ? current_pair : next_pair;

  always_comb begin
    busy_clear = '0;
    full_clear = '0;
    if (keep_on && drain_count == 4'd14) begin
      busy_clear[current_pair] = 1'b1;
    end
    if (drain_start) begin
      full_clear[next_pair] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_busy <= '0;
      pair_full <= '0;
    end else begin
      pair_busy <= (pair_busy | (go ? pair_begin : '0)) & ~busy_clear;
      pair_full <= (pair_full | (go ? pair_complete : '0)) & ~full_clear;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_active <= 1'b0;
      drain_count <= '0;
      next_pair <= '0;
      next_col <= '0;
      next_block <= '0;
      drain_shift_q <= '0;
    end else begin
      if (keep_on) begin
        drain_count <= drain_count + 4'd1;
      end else begin
        drain_active <= drain_start;
        drain_count <= '0;
      end
      if (stream_start) begin
        next_pair <= '0;
        next_col <= '0;
        next_block <= '0;
      end else if (drain_start) begin
        next_pair <= next_pair + 4'd1;
        if (next_pair == 4'd15) begin
          if (next_col == last_pass) begin
            next_col <= '0;
            next_block <= next_block + 16'd1;
          end else begin
            next_col <= next_col + 4'd1;
          end
        end
      end
      for (int j = 0; j < PAIRS; j++) begin
        drain_shift_q[j] <= (keep_on | drain_start) & (shift_pair == 4'(j));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (drain_start) begin
      current_pair <= next_pair;
      current_col <= next_col;
      current_buffer <= next_block[0];
      current_block_last <= next_col == last_pass;
      current_stream_last <= (next_col == last_pass) & (next_block + 16'd1 == block_count + blocks_left);
    end
  end

  assign drain_shift = drain_shift_q;
  assign drain_valid = drain_active;
  assign drain_row = ~drain_count;
  assign drain_pair = current_pair;
  assign drain_colblock = current_col;
  assign drain_buffer = current_buffer;
  assign drain_block_end = drain_active & current_block_last & (current_pair == 4'd15) & (drain_count == 4'd15);
  assign drain_stream_end = drain_block_end & current_stream_last;

  // schedule checks
  // A pair must never be copied into in the cycle in which it shifts. The
  // copy range of each wave is checked here independently of pair_busy.
  // Below K = (ROWS + COLS) / 2 the step that starts a wave would also
  // complete a pair of the pass two before it, which the in-order drain
  // still waits for, so that stream can never finish.
  always_ff @(posedge clk) begin
    if (rst_n && go && (keep_on || drain_start)) begin
      for (int w = 0; w < WAVES; w++) begin
        assert (!(wave_offset[w] >= 6'(2 * shift_pair) && wave_offset[w] <= 6'(2 * shift_pair + ROWS)))
          else $error("copy wave meets the shifting pair %0d", shift_pair);
      end
      assert (!(wave_pipe[1] && shift_pair == '0))
        else $error("copy wave meets the shifting pair 0");
    end
    if (rst_n && running && live && !copy_clear && run_ends) begin
      assert (!(pair_complete[next_pair] && !pair_full[next_pair]))
        else $error("schedule deadlock: the blocked step completes pair %0d, which the drain waits for", next_pair);
    end
    if (rst_n && go && wave_pipe[1]) begin
      assert (wave_offset[wave_slot] == 6'(WAVE_IDLE))
        else $error("copy wave slot %0d still in use", wave_slot);
    end
  end

endmodule
