module gemm_tile_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import gemm_pkg::*;

  localparam int ELEMENTS = ROWS_PER_TILE * COLS_PER_TILE;
  localparam int MAX_PASSES = 1024;
  localparam int MAX_ERRORS = 10;

  // A pass is drained only if the next one is deep enough for the pass's
  // copy to leave the pair before the next copy arrives.
  localparam int MIN_FOLLOWING_DEPTH = ROWS_PER_TILE + 1;

  localparam int KIND_RANDOM = 0;
  localparam int KIND_SATURATE = 1;
  localparam int KIND_SATURATE_FLIPPED = 2;

  // Every element reaches both limits over the two saturating passes:
  // 131,072 products of 16,384 and 132,105 of -16,256 are needed, plus up
  // to 64 random products at the start. Rows 2 and 3 then leave the limit
  // in the last 128 products.
  localparam int SATURATE_DEPTH = 132400;
  localparam int SATURATE_PREFIX = 64;
  localparam int SATURATE_TAIL = 128;

  localparam bit [7:0] CORNER_VALUES [8] = '{8'h80, 8'h7f, 8'h81, 8'hff, 8'h00, 8'h01, 8'h40, 8'hc0};

  // device under test
  logic clk;
  logic rst_n;
  logic step;
  logic [PAIRS_PER_TILE-1:0] drain_shift;
  logic [ROWS_PER_TILE*DATA_BITS-1:0] act_in;
  logic [ROWS_PER_TILE*TAG_BITS-1:0] act_tag_in;
  logic [ROWS_PER_TILE*DATA_BITS-1:0] act_out;
  logic [ROWS_PER_TILE*TAG_BITS-1:0] act_tag_out;
  logic [COLS_PER_TILE*DATA_BITS-1:0] wgt_in;
  logic [COLS_PER_TILE*ACC_BITS-1:0] drain_in;
  logic [COLS_PER_TILE*DATA_BITS-1:0] wgt_out;
  logic [COLS_PER_TILE*ACC_BITS-1:0] drain_out;
  logic scan_en;
  logic [TILE_CHAINS-1:0] scan_in;
  logic [TILE_CHAINS-1:0] scan_out;

  gemm_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .step(step),
    .drain_shift(drain_shift),
    .act_in(act_in),
    .act_tag_in(act_tag_in),
    .act_out(act_out),
    .act_tag_out(act_tag_out),
    .wgt_in(wgt_in),
    .drain_in(drain_in),
    .wgt_out(wgt_out),
    .drain_out(drain_out),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Loops run to these variables rather than to the constants, so that the
  // simulator keeps them as loops instead of unrolling every call inside.
  int unsigned row_count = ROWS_PER_TILE;
  int unsigned column_count = COLS_PER_TILE;
  int unsigned pair_count = PAIRS_PER_TILE;
  int unsigned element_count = ELEMENTS;
  int unsigned pass_limit = MAX_PASSES;

  // clock
  real period_ns;
  int period_ps;
  int high_ps;
  int check_ps;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.889;
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    check_ps = (period_ps - high_ps) / 2;
    clk = 1'b0;
    forever begin
      #((period_ps - high_ps) * 1ps) clk = 1'b1;
      #(high_ps * 1ps) clk = 1'b0;
    end
  end

  // random numbers
  // The bench keeps its own generator, so that a run repeats exactly in
  // every simulator and from every start state.
  bit [63:0] random_state;

  function automatic bit [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(next_random() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(next_random() % 100) < percent;
  endfunction

  function automatic bit [31:0] mix(bit [31:0] value);
    bit [31:0] h;
    h = value;
    h = h ^ (h >> 16);
    h = h * 32'h7feb352d;
    h = h ^ (h >> 15);
    h = h * 32'h846ca68b;
    h = h ^ (h >> 16);
    return h;
  endfunction

  function automatic bit [31:0] hash(bit [31:0] seed, bit [31:0] lane, bit [31:0] line, bit [31:0] index);
    return mix(mix(mix(seed ^ 32'h9e3779b9) ^ lane) ^ line) ^ mix(index + 32'h632be5ab);
  endfunction

  // arithmetic of the contract
  // Written with unsigned operations on purpose: the simulator's signed
  // conversions cost more than the rest of the model in the long runs.
  function automatic bit [15:0] multiply(bit [7:0] activation, bit [7:0] weight);
    bit [15:0] wide_activation;
    bit [15:0] wide_weight;
    wide_activation = {{8{activation[7]}}, activation};
    wide_weight = {{8{weight[7]}}, weight};
    return wide_activation * wide_weight;
  endfunction

  function automatic bit [31:0] widen(bit [15:0] product);
    return {{16{product[15]}}, product};
  endfunction

  function automatic bit [31:0] saturating_add(bit [31:0] acc, bit [15:0] product);
    bit [31:0] sum;
    sum = acc + widen(product);
    if (acc[31] == product[15] && sum[31] != acc[31])
      return acc[31] ? 32'h80000000 : 32'h7fffffff;
    return sum;
  endfunction

  // passes and their operands
  int pass_count;
  int pass_depth [MAX_PASSES];
  int pass_start [MAX_PASSES];
  int pass_kind [MAX_PASSES];
  bit [31:0] pass_seed [MAX_PASSES];
  int pass_hole_percent [MAX_PASSES];
  int pass_products [MAX_PASSES][ROWS_PER_TILE];
  bit pass_drained [MAX_PASSES];
  bit pass_required [MAX_PASSES];
  bit [ELEMENTS-1:0] pass_checked [MAX_PASSES];
  bit [31:0] expected [MAX_PASSES][ELEMENTS];
  bit [ELEMENTS-1:0] reached_high [MAX_PASSES];
  bit [ELEMENTS-1:0] reached_low [MAX_PASSES];

  function automatic bit [7:0] random_operand(bit [31:0] h);
    if (h[31:30] == 2'b00)
      return CORNER_VALUES[h[2:0]];
    return h[15:8];
  endfunction

  // An activation lane may carry an invalid transfer inside a pass, other
  // than at its first and last product, which the accumulator must skip
  // whatever the transfer's first and last bits say.
  function automatic bit product_hole(int pass, int row, int index);
    if (pass_hole_percent[pass] == 0 || index == 0 || index == pass_depth[pass] - 1)
      return 1'b0;
    return hash(pass_seed[pass], 3, row, index) % 100 < pass_hole_percent[pass];
  endfunction

  function automatic bit [7:0] act_operand(int pass, int row, int index);
    bit [31:0] h;
    bit prefix;
    bit tail;
    h = hash(pass_seed[pass], 1, row, index);
    if (pass_kind[pass] == KIND_RANDOM)
      return random_operand(h);
    prefix = index < SATURATE_PREFIX;
    tail = index >= pass_depth[pass] - SATURATE_TAIL;
    case (row)
      0: return 8'h80;
      1: return prefix ? h[15:8] : 8'h80;
      2: return tail ? 8'h7f : 8'h80;
      default: return tail ? 8'h7f : prefix ? h[15:8] : 8'h80;
    endcase
  endfunction

  function automatic bit [7:0] wgt_operand(int pass, int index, int column);
    bit [31:0] h;
    bit [7:0] weight;
    h = hash(pass_seed[pass], 2, column, index);
    if (pass_kind[pass] == KIND_RANDOM)
      return random_operand(h);
    if (column >= COLS_PER_TILE / 2 && index < SATURATE_PREFIX)
      weight = h[15:8];
    else
      weight = column % 2 == 0 ? 8'h80 : 8'h7f;
    return pass_kind[pass] == KIND_SATURATE_FLIPPED ? ~weight : weight;
  endfunction

  // expected accumulators of one pass, straight from its operands
  task automatic compute_expected(int pass);
    bit [7:0] activation [ROWS_PER_TILE];
    bit hole [ROWS_PER_TILE];
    bit [7:0] weight [COLS_PER_TILE];
    bit [31:0] sum [ELEMENTS];
    bit [31:0] wrapped;
    bit [15:0] product;
    int unsigned element;
    reached_high[pass] = '0;
    reached_low[pass] = '0;
    for (int unsigned row = 0; row < row_count; row++)
      pass_products[pass][row] = 0;
    for (int unsigned index = 0; index < pass_depth[pass]; index++) begin
      for (int unsigned row = 0; row < row_count; row++) begin
        activation[row] = act_operand(pass, row, index);
        hole[row] = product_hole(pass, row, index);
        if (!hole[row])
          pass_products[pass][row]++;
      end
      for (int unsigned column = 0; column < column_count; column++)
        weight[column] = wgt_operand(pass, index, column);
      element = 0;
      for (int unsigned row = 0; row < row_count; row++)
        for (int unsigned column = 0; column < column_count; column++) begin
          product = multiply(activation[row], weight[column]);
          if (index == 0)
            sum[element] = widen(product);
          else if (!hole[row]) begin
            wrapped = sum[element] + widen(product);
            sum[element] = saturating_add(sum[element], product);
            if (sum[element] != wrapped) begin
              reached_high[pass][element] |= !sum[element][31];
              reached_low[pass][element] |= sum[element][31];
            end
          end
          element++;
        end
    end
    for (element = 0; element < element_count; element++)
      expected[pass][element] = sum[element];
  endtask

  // register model of the tile, element e = row x COLS_PER_TILE + column
  // One-bit fields are vectors over the elements, the rest arrays. A field
  // marked unknown is not checked until a known value is loaded into it.
  bit [7:0] act [ELEMENTS];
  int act_pass [ELEMENTS];
  bit [ELEMENTS-1:0] act_known;
  bit [ELEMENTS-1:0] act_valid;
  bit [ELEMENTS-1:0] act_valid_known;
  bit [ELEMENTS-1:0] act_first;
  bit [ELEMENTS-1:0] act_last;
  bit [ELEMENTS-1:0] act_flags_known;
  bit [7:0] wgt [ELEMENTS];
  bit [ELEMENTS-1:0] wgt_known;
  bit [15:0] product [ELEMENTS];
  bit [ELEMENTS-1:0] product_known;
  int mul_pass [ELEMENTS];
  bit [ELEMENTS-1:0] mul_valid;
  bit [ELEMENTS-1:0] mul_valid_known;
  bit [ELEMENTS-1:0] mul_first;
  bit [ELEMENTS-1:0] mul_last;
  bit [ELEMENTS-1:0] mul_flags_known;
  bit [31:0] acc [ELEMENTS];
  int acc_pass [ELEMENTS];
  int acc_count [ELEMENTS];
  bit [ELEMENTS-1:0] acc_known;
  bit [ELEMENTS-1:0] copy;
  bit [ELEMENTS-1:0] copy_known;
  bit [31:0] drain [ELEMENTS];
  int drain_pass [ELEMENTS];
  int drain_row [ELEMENTS];
  bit [ELEMENTS-1:0] drain_known;

  bit model_reset_q;
  bit model_reset_known;
  bit model_step_q;
  bit model_step_known;
  bit [PAIRS_PER_TILE-1:0] model_shift_q;
  bit model_shift_known;

  int act_lane_pass [ROWS_PER_TILE];

  // drain schedule
  bit [ELEMENTS-1:0] pair_mask [PAIRS_PER_TILE];
  int pair_target [PAIRS_PER_TILE];
  int pair_shifts [PAIRS_PER_TILE];

  // run state
  string test_name;
  int seed;
  int cycle_count;
  int cycle_limit;
  int error_count;
  int results_checked;
  int stall_count;
  int blocked_count;
  int shift_count;
  int step_count;
  int reset_count;

  bit stream_open;
  int stream_cycles;
  int stream_first;
  int stream_end;
  int transfer;

  int step_percent;
  int drain_percent;
  int extra_percent;
  int long_stall_percent;
  int hole_percent;
  int reset_cycles_left;
  bit reset_starting;
  int force_step_cycles;
  int stall_cycles_left;

  task automatic finish_run();
    if (error_count == 0) begin
      for (int unsigned pass = 0; pass < pass_limit; pass++)
        if (pass_required[pass] && pass_checked[pass] != '1) begin
          $display("BENCH FAIL pass %0d: %0d of %0d results reached drain_out", pass, $countones(pass_checked[pass]),
                   ELEMENTS);
          error_count++;
        end
    end
    $display("test=%s seed=%0d cycles=%0d passes=%0d steps=%0d shifts=%0d results=%0d stalls=%0d blocked=%0d resets=%0d",
             test_name, seed, cycle_count, pass_count, step_count, shift_count, results_checked, stall_count,
             blocked_count, reset_count);
    if (error_count != 0)
      $fatal(1, "BENCH FAIL %0d errors", error_count);
    $display("BENCH PASS");
    $finish;
  endtask

  task automatic report_error(string message);
    $display("BENCH FAIL cycle %0d: %s", cycle_count, message);
    error_count++;
  endtask

  // model update at a rising edge
  // Elements are visited from the south-east corner back, so that every
  // element still reads the old contents of its west and north neighbours.
  task automatic model_clock();
    bit in_reset;
    bit running;
    bit stepping;
    bit copying;
    bit copy_decided;
    int unsigned element;
    int unsigned row;
    int unsigned column;
    int unsigned pair;

    in_reset = model_reset_known && !model_reset_q;
    running = model_reset_known && model_reset_q;
    stepping = model_step_known && model_step_q;

    for (int unsigned count = element_count; count != 0; count--) begin
      element = count - 1;
      row = element / COLS_PER_TILE;
      column = element % COLS_PER_TILE;
      pair = column / 2;

      // drain register
      copying = stepping && copy[element];
      copy_decided = model_step_known && (!model_step_q || copy_known[element]);
      if (!copy_decided || (copying && !running)) begin
        drain_known[element] = 1'b0;
        drain_pass[element] = -1;
      end else if (copying) begin
        if (drain_pass[element] >= 0 && drain_pass[element] == pair_target[pair])
          report_error($sformatf("bench: copy into element %0d,%0d overwrites pass %0d before its drain",
                                 row, column, drain_pass[element]));
        drain[element] = acc[element];
        drain_known[element] = acc_known[element];
        drain_row[element] = row;
        if (acc_known[element] && acc_pass[element] >= 0 &&
            acc_count[element] == pass_products[acc_pass[element]][row])
          drain_pass[element] = acc_pass[element];
        else
          drain_pass[element] = -1;
      end else if (!model_shift_known) begin
        drain_known[element] = 1'b0;
        drain_pass[element] = -1;
      end else if (model_shift_q[pair]) begin
        if (row == 0) begin
          drain[element] = drain_in[ACC_BITS*column +: ACC_BITS];
          drain_known[element] = 1'b1;
          drain_pass[element] = -1;
        end else begin
          drain[element] = drain[element - COLS_PER_TILE];
          drain_known[element] = drain_known[element - COLS_PER_TILE];
          drain_pass[element] = drain_pass[element - COLS_PER_TILE];
          drain_row[element] = drain_row[element - COLS_PER_TILE];
        end
      end

      // step-enabled registers
      if (!model_step_known) begin
        act_known[element] = 1'b0;
        act_valid_known[element] = 1'b0;
        act_flags_known[element] = 1'b0;
        act_pass[element] = -1;
        wgt_known[element] = 1'b0;
        product_known[element] = 1'b0;
        mul_valid_known[element] = 1'b0;
        mul_flags_known[element] = 1'b0;
        mul_pass[element] = -1;
        acc_known[element] = 1'b0;
        acc_pass[element] = -1;
        copy_known[element] = 1'b0;
      end else if (stepping) begin

        // accumulator
        // A product that meets the first cycle of reset may or may not be
        // added, so the accumulator is left unchecked until the next first product.
        if (!mul_valid_known[element]) begin
          acc_known[element] = 1'b0;
          acc_pass[element] = -1;
        end else if (mul_valid[element]) begin
          if (!running || !mul_flags_known[element] || !product_known[element] ||
              (!mul_first[element] && !acc_known[element])) begin
            acc_known[element] = 1'b0;
            acc_pass[element] = -1;
          end else if (mul_first[element]) begin
            acc[element] = widen(product[element]);
            acc_known[element] = 1'b1;
            acc_pass[element] = mul_pass[element];
            acc_count[element] = 1;
          end else begin
            acc[element] = saturating_add(acc[element], product[element]);
            acc_count[element]++;
            if (acc_pass[element] != mul_pass[element])
              acc_pass[element] = -1;
          end
        end
        copy[element] = mul_valid[element] && mul_last[element];
        copy_known[element] = mul_valid_known[element] && (!mul_valid[element] || mul_flags_known[element]);

        // multiply stage
        product[element] = multiply(act[element], wgt[element]);
        product_known[element] = act_known[element] && wgt_known[element];
        mul_valid[element] = act_valid[element];
        mul_valid_known[element] = act_valid_known[element];
        mul_first[element] = act_first[element];
        mul_last[element] = act_last[element];
        mul_flags_known[element] = act_flags_known[element];
        mul_pass[element] = act_pass[element];

        // operands from the west and the north
        if (column == 0) begin
          act[element] = act_in[DATA_BITS*row +: DATA_BITS];
          act_known[element] = 1'b1;
          act_valid[element] = act_tag_in[TAG_BITS*row + TAG_VALID];
          act_valid_known[element] = 1'b1;
          act_first[element] = act_tag_in[TAG_BITS*row + TAG_FIRST];
          act_last[element] = act_tag_in[TAG_BITS*row + TAG_LAST];
          act_flags_known[element] = 1'b1;
          act_pass[element] = act_lane_pass[row];
        end else begin
          act[element] = act[element - 1];
          act_known[element] = act_known[element - 1];
          act_valid[element] = act_valid[element - 1];
          act_valid_known[element] = act_valid_known[element - 1];
          act_first[element] = act_first[element - 1];
          act_last[element] = act_last[element - 1];
          act_flags_known[element] = act_flags_known[element - 1];
          act_pass[element] = act_pass[element - 1];
        end
        if (row == 0) begin
          wgt[element] = wgt_in[DATA_BITS*column +: DATA_BITS];
          wgt_known[element] = 1'b1;
        end else begin
          wgt[element] = wgt[element - COLS_PER_TILE];
          wgt_known[element] = wgt_known[element - COLS_PER_TILE];
        end
      end

      // The valid bits must clear in reset whether or not the array steps,
      // so the element's clock may run in reset and its operand and product
      // registers are taken as undefined there.
      if (in_reset) begin
        if (!stepping) begin
          act_known[element] = 1'b0;
          act_flags_known[element] = 1'b0;
          act_pass[element] = -1;
          wgt_known[element] = 1'b0;
          product_known[element] = 1'b0;
          mul_flags_known[element] = 1'b0;
          mul_pass[element] = -1;
        end
        act_valid[element] = 1'b0;
        act_valid_known[element] = 1'b1;
        mul_valid[element] = 1'b0;
        mul_valid_known[element] = 1'b1;
        copy[element] = 1'b0;
        copy_known[element] = 1'b1;
      end else if (!model_reset_known) begin
        act_valid_known[element] = 1'b0;
        mul_valid_known[element] = 1'b0;
        copy_known[element] = 1'b0;
      end

    end

    // tile boundary registers
    if (in_reset) begin
      model_step_q = 1'b0;
      model_step_known = 1'b1;
      model_shift_q = '0;
      model_shift_known = 1'b1;
    end else if (running) begin
      model_step_q = step;
      model_step_known = 1'b1;
      model_shift_q = drain_shift;
      model_shift_known = 1'b1;
    end else begin
      model_step_known = 1'b0;
      model_shift_known = 1'b0;
    end
    model_reset_q = rst_n;
    model_reset_known = 1'b1;
  endtask

  // output checks
  task automatic check_outputs();
    int unsigned element;
    for (int unsigned row = 0; row < row_count; row++) begin
      element = row * COLS_PER_TILE + COLS_PER_TILE - 1;
      if (act_known[element] && act_out[DATA_BITS*row +: DATA_BITS] !== act[element])
        report_error($sformatf("act_out row %0d is %h, expected %h", row, act_out[DATA_BITS*row +: DATA_BITS],
                               act[element]));
      if (act_valid_known[element] && act_tag_out[TAG_BITS*row + TAG_VALID] !== act_valid[element])
        report_error($sformatf("act_tag_out row %0d valid is %b, expected %b", row,
                               act_tag_out[TAG_BITS*row + TAG_VALID], act_valid[element]));
      if (act_flags_known[element] && (act_tag_out[TAG_BITS*row + TAG_FIRST] !== act_first[element] ||
                                       act_tag_out[TAG_BITS*row + TAG_LAST] !== act_last[element]))
        report_error($sformatf("act_tag_out row %0d first, last are %b%b, expected %b%b", row,
                               act_tag_out[TAG_BITS*row + TAG_FIRST], act_tag_out[TAG_BITS*row + TAG_LAST],
                               act_first[element], act_last[element]));
    end
    for (int unsigned column = 0; column < column_count; column++) begin
      element = (ROWS_PER_TILE - 1) * COLS_PER_TILE + column;
      if (wgt_known[element] && wgt_out[DATA_BITS*column +: DATA_BITS] !== wgt[element])
        report_error($sformatf("wgt_out column %0d is %h, expected %h", column, wgt_out[DATA_BITS*column +: DATA_BITS],
                               wgt[element]));
      if (drain_known[element]) begin
        if (drain_out[ACC_BITS*column +: ACC_BITS] !== drain[element])
          report_error($sformatf("drain_out column %0d is %h, expected %h (pass %0d row %0d)", column,
                                 drain_out[ACC_BITS*column +: ACC_BITS], drain[element], drain_pass[element],
                                 drain_row[element]));
        else if (drain_pass[element] >= 0)
          check_result(drain_pass[element], drain_row[element] * COLS_PER_TILE + column, drain[element]);
      end
    end
  endtask

  // a drained value against the pass's own computation
  task automatic check_result(int pass, int unsigned position, bit [31:0] value);
    if (value != expected[pass][position])
      report_error($sformatf("bench: model gives %h for pass %0d element %0d, the pass gives %h", value, pass,
                             position, expected[pass][position]));
    else if (!pass_checked[pass][position]) begin
      pass_checked[pass][position] = 1'b1;
      results_checked++;
    end
  endtask

  // schedule helpers
  // copy_pending after the coming edge, and the copy at that edge, per element
  function automatic bit [ELEMENTS-1:0] copy_after_edge();
    if (!model_reset_known || !model_step_known)
      return '1;
    if (!model_reset_q)
      return '0;
    if (model_step_q)
      return ~mul_valid_known | (mul_valid & (~mul_flags_known | mul_last));
    return ~copy_known | copy;
  endfunction

  function automatic bit [ELEMENTS-1:0] copy_at_edge();
    if (!model_step_known)
      return '1;
    return model_step_q ? ~copy_known | copy : '0;
  endfunction

  function automatic bit copy_blocked(bit [ELEMENTS-1:0] pending);
    bit [ELEMENTS-1:0] candidates;
    int pass;
    for (int unsigned pair = 0; pair < pair_count; pair++) begin
      candidates = pending & pair_mask[pair];
      if (pair_target[pair] >= 0 && candidates != '0)
        for (int unsigned element = 0; element < element_count; element++)
          if (candidates[element]) begin
            pass = model_step_q ? mul_pass[element] : acc_pass[element];
            if (pass < 0 || pass > pair_target[pair])
              return 1'b1;
          end
    end
    return 1'b0;
  endfunction

  function automatic int next_drained(int pass);
    for (int later = pass + 1; later < stream_end; later++)
      if (pass_drained[later])
        return later;
    return -1;
  endfunction

  // Each lane's products only move forward through the stream, so the
  // search for a lane's pass starts where it last ended.
  int lane_cursor [ROWS_PER_TILE + COLS_PER_TILE];

  function automatic int find_pass(int unsigned lane, int product_index);
    int pass;
    if (product_index < 0)
      return -1;
    pass = lane_cursor[lane];
    while (pass < stream_end && product_index >= pass_start[pass] + pass_depth[pass])
      pass++;
    lane_cursor[lane] = pass;
    return pass < stream_end ? pass : -1;
  endfunction

  function automatic bit stream_done();
    for (int unsigned pair = 0; pair < pair_count; pair++)
      if (pair_target[pair] >= 0)
        return 1'b0;
    return 1'b1;
  endfunction

  // inputs for the next rising edge
  task automatic plan_and_drive();
    bit running;
    bit want_step;
    bit effective_step;
    bit [PAIRS_PER_TILE-1:0] shift;
    bit [ELEMENTS-1:0] pending;
    bit [ELEMENTS-1:0] copying;
    bit copy_now_pair;
    bit copy_next_pair;
    bit holds_all;
    bit holds_any;
    int product_index;
    int pass;
    int index;
    bit [31:0] h;

    running = model_reset_known && model_reset_q;
    pending = copy_after_edge();
    copying = copy_at_edge();

    // reset
    if (reset_cycles_left > 0) begin
      rst_n = 1'b0;
      reset_cycles_left--;
      if (reset_cycles_left == 0)
        force_step_cycles = 3;
    end else
      rst_n = 1'b1;

    // step
    if (force_step_cycles > 0) begin
      want_step = 1'b1;
      force_step_cycles--;
    end else if (!running)
      want_step = chance(50);
    else if (stall_cycles_left > 0) begin
      want_step = 1'b0;
      stall_cycles_left--;
    end else begin
      want_step = chance(step_percent);
      if (long_stall_percent > 0 && chance(long_stall_percent))
        stall_cycles_left = random_range(8, 40);
    end
    // Every other reset meets a stalled array, so that only the reset can
    // clear the valid bits, and the others meet a step.
    if (reset_starting) begin
      want_step = reset_count[0];
      reset_starting = 1'b0;
    end
    if (running && want_step && copy_blocked(pending)) begin
      want_step = 1'b0;
      blocked_count++;
    end
    if (running && !want_step)
      stall_count++;
    step = want_step;
    effective_step = running && want_step;
    if (effective_step)
      step_count++;

    // drain shifts
    for (int unsigned pair = 0; pair < pair_count; pair++) begin
      copy_now_pair = (copying & pair_mask[pair]) != '0;
      copy_next_pair = effective_step && (pending & pair_mask[pair]) != '0;
      holds_all = pair_target[pair] >= 0;
      holds_any = 1'b0;
      if (pair_target[pair] >= 0)
        for (int unsigned row = 0; row < row_count; row++)
          for (int unsigned column = 2 * pair; column < 2 * pair + 2; column++)
            if (drain_pass[row * COLS_PER_TILE + column] == pair_target[pair])
              holds_any = 1'b1;
            else
              holds_all = 1'b0;
      if (pair_shifts[pair] < 0 && holds_all && !copy_now_pair)
        pair_shifts[pair] = 0;
      if (pair_shifts[pair] >= 0)
        shift[pair] = !copy_next_pair && chance(drain_percent);
      else if (!holds_any && !copy_now_pair && !copy_next_pair)
        shift[pair] = chance(extra_percent);
      else
        shift[pair] = 1'b0;
      if (!running)
        shift[pair] = chance(50);
      else if (shift[pair]) begin
        shift_count++;
        if (pair_shifts[pair] >= 0) begin
          pair_shifts[pair]++;
          if (pair_shifts[pair] == ROWS_PER_TILE) begin
            pair_shifts[pair] = -1;
            pair_target[pair] = next_drained(pair_target[pair]);
          end
        end
      end
    end
    drain_shift = shift;

    // operands, used only if the array steps at this edge
    for (int unsigned row = 0; row < row_count; row++) begin
      h = next_random();
      act_in[DATA_BITS*row +: DATA_BITS] = h[7:0];
      act_tag_in[TAG_BITS*row +: TAG_BITS] = h[10:8];
      act_lane_pass[row] = -1;
    end
    for (int unsigned column = 0; column < column_count; column++) begin
      h = next_random();
      wgt_in[DATA_BITS*column +: DATA_BITS] = h[7:0];
    end
    if (running && model_step_known && model_step_q) begin
      for (int unsigned row = 0; row < row_count; row++) begin
        act_tag_in[TAG_BITS*row + TAG_VALID] = 1'b0;
        product_index = transfer - row;
        pass = find_pass(row, product_index);
        if (pass >= 0) begin
          index = product_index - pass_start[pass];
          if (!product_hole(pass, row, index)) begin
            act_in[DATA_BITS*row +: DATA_BITS] = act_operand(pass, row, index);
            act_tag_in[TAG_BITS*row + TAG_VALID] = 1'b1;
            act_tag_in[TAG_BITS*row + TAG_FIRST] = index == 0;
            act_tag_in[TAG_BITS*row + TAG_LAST] = index == pass_depth[pass] - 1;
            act_lane_pass[row] = pass;
          end
        end
      end
      for (int unsigned column = 0; column < column_count; column++) begin
        product_index = transfer - column;
        pass = find_pass(ROWS_PER_TILE + column, product_index);
        if (pass >= 0)
          wgt_in[DATA_BITS*column +: DATA_BITS] = wgt_operand(pass, product_index - pass_start[pass], column);
      end
      transfer++;
    end

    // north neighbour and scan inputs
    for (int unsigned column = 0; column < column_count; column++)
      drain_in[ACC_BITS*column +: ACC_BITS] = next_random();
    scan_in = next_random();
  endtask

  // Outputs are checked halfway through the low phase, where a register
  // that wrongly takes the falling edge has already changed.
  task automatic cycle();
    @(posedge clk);
    model_clock();
    @(negedge clk);
    #(check_ps * 1ps);
    cycle_count++;
    if (cycle_count > cycle_limit)
      report_error("watchdog: the run did not finish in time");
    check_outputs();
    if (error_count >= MAX_ERRORS || cycle_count > cycle_limit)
      finish_run();
    plan_and_drive();
  endtask

  // streams
  task automatic new_stream(int passes, int min_depth, int max_depth, int short_percent, int saturate_at);
    int products;
    stream_open = 1'b1;
    stream_cycles = 0;
    products = 0;
    stream_first = pass_count;
    for (int number = 0; number < passes; number++) begin
      if (pass_count == MAX_PASSES)
        $fatal(1, "BENCH FAIL: too many passes");
      pass_seed[pass_count] = next_random();
      pass_hole_percent[pass_count] = hole_percent;
      if (number == saturate_at)
        pass_kind[pass_count] = KIND_SATURATE;
      else if (saturate_at >= 0 && number == saturate_at + 1)
        pass_kind[pass_count] = KIND_SATURATE_FLIPPED;
      else
        pass_kind[pass_count] = KIND_RANDOM;
      if (pass_kind[pass_count] != KIND_RANDOM)
        pass_depth[pass_count] = SATURATE_DEPTH;
      else if (chance(short_percent))
        pass_depth[pass_count] = random_range(1, MIN_FOLLOWING_DEPTH - 1);
      else
        pass_depth[pass_count] = random_range(min_depth, max_depth);
      pass_start[pass_count] = products;
      pass_checked[pass_count] = '0;
      products += pass_depth[pass_count];
      compute_expected(pass_count);
      pass_count++;
    end
    stream_end = pass_count;
    for (int pass = stream_first; pass < stream_end; pass++) begin
      pass_drained[pass] = pass == stream_end - 1 || pass_depth[pass + 1] >= MIN_FOLLOWING_DEPTH;
      pass_required[pass] = pass_drained[pass];
    end
    transfer = 0;
    for (int unsigned lane = 0; lane < ROWS_PER_TILE + COLS_PER_TILE; lane++)
      lane_cursor[lane] = stream_first;
    for (int unsigned pair = 0; pair < pair_count; pair++) begin
      pair_target[pair] = next_drained(stream_first - 1);
      pair_shifts[pair] = -1;
    end
  endtask

  task automatic abandon_stream();
    for (int pass = stream_first; pass < stream_end; pass++)
      if (pass_checked[pass] != '1)
        pass_required[pass] = 1'b0;
    stream_first = pass_count;
    stream_end = pass_count;
    stream_open = 1'b0;
    for (int unsigned pair = 0; pair < pair_count; pair++) begin
      pair_target[pair] = -1;
      pair_shifts[pair] = -1;
    end
    reset_count++;
    reset_cycles_left = chance(50) ? 1 : random_range(2, 4);
    reset_starting = 1'b1;
    stall_cycles_left = 0;
  endtask

  // streams of a test
  int plan_streams;
  int plan_passes [8];
  int plan_min_depth [8];
  int plan_max_depth [8];
  int plan_short [8];
  int plan_saturate_at [8];
  int plan_abort [8];

  task automatic plan_stream(int passes, int min_depth, int max_depth, int short_percent, int saturate_at,
                             int abort_after);
    plan_passes[plan_streams] = passes;
    plan_min_depth[plan_streams] = min_depth;
    plan_max_depth[plan_streams] = max_depth;
    plan_short[plan_streams] = short_percent;
    plan_saturate_at[plan_streams] = saturate_at;
    plan_abort[plan_streams] = abort_after;
    plan_streams++;
  endtask

  initial begin
    // start state of the bench
    row_count = ROWS_PER_TILE;
    column_count = COLS_PER_TILE;
    pair_count = PAIRS_PER_TILE;
    element_count = ELEMENTS;
    pass_limit = MAX_PASSES;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "basic";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = {32'h2545f491, 32'(seed)} ^ 64'h9e3779b97f4a7c15;
    repeat (4)
      void'(next_random());
    cycle_count = 0;
    error_count = 0;
    results_checked = 0;
    stall_count = 0;
    blocked_count = 0;
    shift_count = 0;
    step_count = 0;
    pass_count = 0;
    stream_open = 1'b0;
    stream_cycles = 0;
    stream_first = 0;
    stream_end = 0;
    transfer = 0;
    force_step_cycles = 0;
    stall_cycles_left = 0;
    step_percent = 90;
    drain_percent = 80;
    extra_percent = 50;
    long_stall_percent = 0;
    hole_percent = 0;
    cycle_limit = 4000;
    plan_streams = 0;
    for (int unsigned pass = 0; pass < pass_limit; pass++) begin
      pass_required[pass] = 1'b0;
      pass_drained[pass] = 1'b0;
      pass_checked[pass] = '0;
    end
    for (int unsigned pair = 0; pair < pair_count; pair++) begin
      pair_target[pair] = -1;
      pair_shifts[pair] = -1;
      pair_mask[pair] = '0;
      for (int unsigned row = 0; row < row_count; row++) begin
        pair_mask[pair][row * COLS_PER_TILE + 2 * pair] = 1'b1;
        pair_mask[pair][row * COLS_PER_TILE + 2 * pair + 1] = 1'b1;
      end
    end
    for (int unsigned element = 0; element < element_count; element++) begin
      act[element] = '0;
      act_pass[element] = -1;
      wgt[element] = '0;
      product[element] = '0;
      mul_pass[element] = -1;
      acc[element] = '0;
      acc_pass[element] = -1;
      acc_count[element] = 0;
      drain[element] = '0;
      drain_pass[element] = -1;
      drain_row[element] = -1;
    end
    act_known = '0;
    act_valid = '0;
    act_valid_known = '0;
    act_first = '0;
    act_last = '0;
    act_flags_known = '0;
    wgt_known = '0;
    product_known = '0;
    mul_valid = '0;
    mul_valid_known = '0;
    mul_first = '0;
    mul_last = '0;
    mul_flags_known = '0;
    acc_known = '0;
    copy = '0;
    copy_known = '0;
    drain_known = '0;
    model_reset_q = 1'b0;
    model_reset_known = 1'b0;
    model_step_q = 1'b0;
    model_step_known = 1'b0;
    model_shift_q = '0;
    model_shift_known = 1'b0;
    for (int unsigned row = 0; row < row_count; row++)
      act_lane_pass[row] = -1;

    // inputs at time zero
    rst_n = 1'b0;
    step = 1'b1;
    drain_shift = '1;
    act_in = '0;
    act_tag_in = '1;
    wgt_in = '0;
    drain_in = '0;
    scan_en = 1'b0;
    scan_in = '0;
    reset_count = 1;
    reset_starting = 1'b0;
    reset_cycles_left = random_range(3, 6);

    case (test_name)
      "basic": begin
        cycle_limit = 2000;
        plan_stream(3, 8, 40, 0, -1, -1);
      end
      "backtoback": begin
        cycle_limit = 20000;
        step_percent = 65;
        drain_percent = 60;
        extra_percent = 40;
        long_stall_percent = 3;
        hole_percent = 10;
        plan_stream(60, MIN_FOLLOWING_DEPTH, 24, 15, -1, -1);
      end
      "saturate": begin
        cycle_limit = 2 * SATURATE_DEPTH + 2000;
        step_percent = 100;
        drain_percent = 100;
        extra_percent = 100;
        plan_stream(5, 9, 24, 0, 1, -1);
      end
      "reset": begin
        cycle_limit = 20000;
        step_percent = 75;
        drain_percent = 70;
        extra_percent = 60;
        long_stall_percent = 2;
        hole_percent = 5;
        plan_stream(12, MIN_FOLLOWING_DEPTH, 30, 10, -1, random_range(100, 400));
        plan_stream(12, MIN_FOLLOWING_DEPTH, 30, 10, -1, random_range(2, 12));
        plan_stream(12, MIN_FOLLOWING_DEPTH, 30, 10, -1, random_range(40, 200));
        plan_stream(8, MIN_FOLLOWING_DEPTH, 30, 10, -1, random_range(20, 120));
        plan_stream(8, MIN_FOLLOWING_DEPTH, 30, 10, -1, random_range(20, 120));
        plan_stream(8, MIN_FOLLOWING_DEPTH, 30, 10, -1, random_range(20, 120));
        plan_stream(12, MIN_FOLLOWING_DEPTH, 30, 10, -1, -1);
      end
      "workload": begin
        cycle_limit = 2000;
        step_percent = 100;
        drain_percent = 100;
        extra_percent = 100;
        plan_stream(16, 32, 32, 0, -1, -1);
      end
      default:
        report_error($sformatf("unknown test %s", test_name));
    endcase

    // one loop of cycles for the whole run
    // The loop avoids continue and break, which the simulator was seen to
    // compile wrongly around a timing control.
    for (int stream = 0, tail = 0; tail < 8; ) begin
      cycle();
      if (reset_cycles_left == 0) begin
        if (stream_open) begin
          stream_cycles++;
          if (plan_abort[stream] >= 0 && stream_cycles == plan_abort[stream]) begin
            abandon_stream();
            stream++;
          end else if (stream_done()) begin
            stream_open = 1'b0;
            stream++;
          end
        end else if (stream < plan_streams)
          new_stream(plan_passes[stream], plan_min_depth[stream], plan_max_depth[stream], plan_short[stream],
                     plan_saturate_at[stream]);
        else
          tail++;
      end
    end

    if (test_name == "saturate") begin
      for (int unsigned pass = 1; pass < pass_count; pass++)
        if (pass_kind[pass] == KIND_SATURATE_FLIPPED &&
            ((reached_high[pass - 1] | reached_high[pass]) != '1 || (reached_low[pass - 1] | reached_low[pass]) != '1))
          report_error($sformatf("bench: passes %0d and %0d take %0d elements to the high limit and %0d to the low one",
                                 pass - 1, pass, $countones(reached_high[pass - 1] | reached_high[pass]),
                                 $countones(reached_low[pass - 1] | reached_low[pass])));
    end
    if (test_name == "workload" && stall_count != 0)
      report_error($sformatf("workload: the array stalled in %0d cycles", stall_count));
    finish_run();
  end

endmodule
