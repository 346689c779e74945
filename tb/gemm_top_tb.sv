`timescale 1ns/1ps

module gemm_top_tb;

  import gemm_pkg::*;
  import gemm_model_pkg::*;

  // register map
  localparam logic [31:0] ADDR_CONTROL = 32'h0000;
  localparam logic [31:0] ADDR_STATUS = 32'h0004;
  localparam logic [31:0] ADDR_DEPTH = 32'h0008;
  localparam logic [31:0] ADDR_WIDTH = 32'h000C;
  localparam logic [31:0] ADDR_SHIFT = 32'h0010;
  localparam logic [31:0] ADDR_EPS = 32'h0014;
  localparam logic [31:0] ADDR_BLOCKS = 32'h0018;
  localparam logic [31:0] ADDR_STEPS = 32'h0020;
  localparam logic [31:0] ADDR_RESULTS = 32'h0024;
  localparam logic [31:0] ADDR_STALLS = 32'h0028;
  localparam logic [31:0] ADDR_GAMMA_BETA = 32'h1000;

  localparam logic [31:0] START = 32'h1;
  localparam logic [31:0] STOP = 32'h2;

  // reset values
  localparam int RESET_DEPTH = 256;
  localparam int RESET_WIDTH_CODE = 3;
  localparam int RESET_BLOCKS = 1;
  localparam int MIN_DEPTH = (ROWS + COLS) / 2;

  // minimum reset lengths
  localparam int COMPUTE_RESET_CYCLES = 16;
  localparam int REGISTER_RESET_CYCLES = 4;

  localparam int TRAILING = COLS - 1;
  localparam int QUEUE_DEPTH = 4;
  localparam real REG_PERIOD_NS = 4.0;
  localparam real REG_PHASE_NS = 1.37;
  localparam int ACCESS_TIMEOUT = 200;
  localparam int PROGRESS_LIMIT = 3000;
  localparam int REPORT_LIMIT = 40;
  localparam int ERROR_LIMIT = 60;

  typedef struct {
    int depth;
    int width_code;
    int shift;
    int eps;
    int blocks;
    int act_gap;
    int weight_gap;
    int res_gap;
    bit mixed_data;
    int feed_lead;
  } stream_t;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic act_valid = 1'b0;
  logic [ROWS*8-1:0] act_data = '0;
  logic act_ready;
  logic wgt_valid = 1'b0;
  logic [COLS*8-1:0] wgt_data = '0;
  logic wgt_ready;
  logic res_valid;
  logic [15:0] res_data;
  logic res_ready = 1'b0;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b1;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [31:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  gemm_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .act_valid(act_valid),
    .act_data(act_data),
    .act_ready(act_ready),
    .wgt_valid(wgt_valid),
    .wgt_data(wgt_data),
    .wgt_ready(wgt_ready),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_ready(res_ready),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  real period_ns = 0.889;
  real clk_high_ns = 0.444;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - clk_high_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  // The register clock starts off the compute clock's grid, and 4.0 ns
  // against 0.889 ns walks its edges through every phase of clk.
  initial begin
    #(REG_PHASE_NS);
    forever begin
      #(REG_PERIOD_NS / 2.0) reg_clk = 1'b1;
      #(REG_PERIOD_NS / 2.0) reg_clk = 1'b0;
    end
  end

  // edge bookkeeping
  longint cycle = 0;
  logic rst_n_at_edge = 1'b1;
  logic rst_n_edge_before = 1'b1;
  logic reg_rst_n_at_edge = 1'b1;
  logic reg_req_at_edge = 1'b0;
  realtime reset_release_time = 0;
  realtime compute_reset_time = -1.0;
  realtime register_reset_time = -1.0;
  // edges of each clock, up to the present one, since its reset was asserted
  int compute_reset_edges = 0;
  int register_reset_edges = 0;
  // edges of each clock since its reset pin rose, and whether that reset
  // had taken effect
  int compute_release_edges = 0;
  bit compute_reset_taken = 1'b0;
  int register_release_edges = 0;
  bit register_reset_taken = 1'b0;

  // A reset asserted at the very instant of an edge counts as after it.
  always @(posedge clk) begin
    cycle = cycle + 1;
    rst_n_edge_before = rst_n_at_edge;
    rst_n_at_edge = rst_n || compute_reset_time == $realtime;
    if (rst_n_at_edge && compute_reset_edges > 0) compute_reset_taken = compute_reset_edges >= RESET_EFFECT_EDGES;
    compute_release_edges = rst_n_at_edge ? compute_release_edges + 1 : 0;
    compute_reset_edges = rst_n_at_edge ? 0 : compute_reset_edges + 1;
  end

  always @(posedge reg_clk) begin
    reg_rst_n_at_edge = reg_rst_n || register_reset_time == $realtime;
    reg_req_at_edge = reg_req;
    if (reg_rst_n_at_edge && register_reset_edges > 0) register_reset_taken = register_reset_edges >= RESET_EFFECT_EDGES;
    register_release_edges = reg_rst_n_at_edge ? register_release_edges + 1 : 0;
    register_reset_edges = reg_rst_n_at_edge ? 0 : register_reset_edges + 1;
  end

  // A reset takes effect at the third edge of its clock after its assertion,
  // or at the fourth where the first meets the assertion in its setup window.
  // Until the edge just passed, the block worked normally, so a transfer at
  // that edge is an ordinary one, and from the fourth edge its outputs are 0.
  localparam int RESET_EFFECT_EDGES = 4;

  function automatic bit in_compute_reset();
    return compute_reset_edges >= RESET_EFFECT_EDGES;
  endfunction

  function automatic bit in_register_reset();
    return register_reset_edges >= RESET_EFFECT_EDGES;
  endfunction

  // The domain works again from the fifth edge after the pin rises, so the
  // outputs are still 0 at the four edges before it. In scan_mode the pin
  // drives the reset directly and this does not apply.
  localparam int RELEASE_EDGES = 4;

  function automatic bit in_compute_release();
    return !scan_mode && compute_reset_taken && compute_release_edges >= 1 && compute_release_edges <= RELEASE_EDGES;
  endfunction

  // transfers at the edge just passed are ordinary ones
  function automatic bit compute_live_at_edge();
    return compute_reset_edges <= RESET_EFFECT_EDGES;
  endfunction

  always @(posedge rst_n or posedge reg_rst_n) reset_release_time = $realtime;

  // error reporting
  int errors = 0;
  string test_name = "";

  function automatic void fail(string message);
    errors++;
    if (errors <= REPORT_LIMIT) $display("ERROR %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
  endfunction

  task automatic finish_bench();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors in %s)", errors, test_name);
    $finish;
  endtask

  always @(negedge clk)
    if (errors >= ERROR_LIMIT) finish_bench();

  function automatic bit chance(int percent);
    return $urandom_range(0, 99) < percent;
  endfunction

  // operand feeders
  byte act_store[];
  byte weight_store[];
  int feed_span = 0;
  int feed_total = 0;
  bit feed_on = 1'b0;
  int act_gap = 0;
  int weight_gap = 0;
  // the transfer of this number is not offered while it is set
  int act_hold_at = -1;
  int weight_hold_at = -1;
  int act_taken = 0;
  int weight_taken = 0;
  logic act_ready_seen = 1'b0;
  logic weight_ready_seen = 1'b0;
  bit act_closed = 1'b0;
  bit weight_closed = 1'b0;
  longint first_operand_cycle = -1;
  longint last_operand_cycle = -1;
  longint last_progress_cycle = 0;

  // Sizes in variables keep the simulator from unrolling loops at every call.
  int row_count = ROWS;
  int column_count = COLS;
  int word_count = AFFINE_WORDS;

  function automatic logic [ROWS*8-1:0] act_transfer(int transfer);
    logic [ROWS*8-1:0] data;
    for (int row = 0; row < ROWS; row++) begin
      int index = transfer - row;
      if (index >= 0 && index < feed_span) data[8*row +: 8] = act_store[index * ROWS + row];
      else data[8*row +: 8] = 8'($urandom());
    end
    return data;
  endfunction

  function automatic logic [COLS*8-1:0] weight_transfer(int transfer);
    logic [COLS*8-1:0] data;
    for (int column = 0; column < COLS; column++) begin
      int index = transfer - column;
      if (index >= 0 && index < feed_span) data[8*column +: 8] = weight_store[index * COLS + column];
      else data[8*column +: 8] = 8'($urandom());
    end
    return data;
  endfunction

  function automatic void note_operand_transfer();
    if (first_operand_cycle < 0) first_operand_cycle = cycle;
    last_operand_cycle = cycle;
    last_progress_cycle = cycle;
  endfunction

  always @(negedge clk) begin
    // transfers at the edge just passed
    if (act_valid && act_ready_seen && rst_n_at_edge) begin
      act_taken++;
      note_operand_transfer();
      act_valid = 1'b0;
      if (act_taken >= feed_total) act_closed = 1'b1;
    end
    if (wgt_valid && weight_ready_seen && rst_n_at_edge) begin
      weight_taken++;
      note_operand_transfer();
      wgt_valid = 1'b0;
      if (weight_taken >= feed_total) weight_closed = 1'b1;
    end

    // ports stay shut between a stream's last transfer and the next start
    if (act_closed && act_ready) fail("act_ready is 1 after the last transfer of the stream");
    if (weight_closed && wgt_ready) fail("wgt_ready is 1 after the last transfer of the stream");

    // offers for the next edge
    if (!act_valid && feed_on && act_taken < feed_total && act_taken != act_hold_at && !chance(act_gap)) begin
      act_data = act_transfer(act_taken);
      act_valid = 1'b1;
    end
    if (!wgt_valid && feed_on && weight_taken < feed_total && weight_taken != weight_hold_at && !chance(weight_gap)) begin
      wgt_data = weight_transfer(weight_taken);
      wgt_valid = 1'b1;
    end
    act_ready_seen = act_ready;
    weight_ready_seen = wgt_ready;
  end

  // result sink
  logic [15:0] expected[$];
  logic [15:0] reset_expected[$];
  // The sink, like the design, is in reset at power-up, until both resets
  // have taken effect.
  bit powered_up = 1'b0;
  shortint stream_values[];
  row_stats_t stream_stats[];
  int stream_width = 64;
  int stream_passes = 0;
  int stream_depth = 0;
  bit stream_running = 1'b0;
  int results_taken = 0;
  int results_total = 0;
  int res_gap = 0;
  logic res_valid_seen = 1'b0;
  logic [15:0] res_data_seen = '0;
  longint first_result_cycle = -1;
  longint last_result_cycle = -1;
  int stall_at = -1;
  // further stalls of the same length, each at a result count
  int stall_points[$];
  int stall_cycles = 0;
  int stall_left = 0;

  function automatic void report_result(logic [15:0] data, logic [15:0] want);
    int per_block = stream_width * ROWS / 2;
    int block = results_taken / per_block;
    int position = results_taken % per_block;
    int pass = position / (PAIRS * ROWS);
    int pair = (position / ROWS) % PAIRS;
    int row = ROWS - 1 - position % ROWS;
    int column = pass * COLS + 2 * pair;
    int value_base = (block * ROWS + row) * stream_width + column;
    row_stats_t stats = stream_stats[block * ROWS + row];
    fail($sformatf("result %0d (block %0d, column block %0d, pair %0d, row %0d) is %04h, expected %04h; x = %0d, %0d, mean_q9 %0d, m1 %0d, e %0d, gamma %0d, %0d, beta %0d, %0d",
                   results_taken, block, pass, pair, row, data, want,
                   stream_values[value_base], stream_values[value_base + 1], stats.mean_q9, stats.m1, stats.e,
                   gamma_model[column], gamma_model[column + 1], beta_model[column], beta_model[column + 1]));
  endfunction

  always @(negedge clk) begin
    // transfer at the edge just passed
    if (!powered_up) begin
      // the design's outputs are undefined until its reset takes effect
    end else if (compute_reset_edges > 0 && compute_live_at_edge() && res_valid_seen && res_ready) begin
      // a result of the stream that the reset ends, before it took effect
      if (reset_expected.size() == 0) fail($sformatf("unexpected result %04h as a compute reset takes effect", res_data_seen));
      else begin
        logic [15:0] want;
        want = reset_expected.pop_front();
        if (res_data_seen !== want)
          fail($sformatf("result %04h as a compute reset takes effect, expected %04h", res_data_seen, want));
      end
    end else if (compute_live_at_edge() && res_valid_seen && res_ready) begin
      if (expected.size() == 0) fail($sformatf("unexpected result %04h", res_data_seen));
      else begin
        logic [15:0] want;
        want = expected.pop_front();
        if (res_data_seen !== want) report_result(res_data_seen, want);
      end
      results_taken++;
      if (first_result_cycle < 0) first_result_cycle = cycle;
      last_result_cycle = cycle;
      last_progress_cycle = cycle;
    end else if (rst_n_at_edge && rst_n_edge_before && res_valid_seen) begin
      if (!res_valid) fail("res_valid fell without a transfer");
      else if (res_data !== res_data_seen) fail("res_data changed while res_ready was 0");
    end

    if (powered_up && rst_n_at_edge && res_valid && expected.size() == 0 && !(res_valid_seen && !res_ready))
      fail($sformatf("res_valid with no result outstanding (res_data %04h)", res_data));
    // the reset has taken effect: the stream's other results are discarded
    if (compute_reset_edges == RESET_EFFECT_EDGES) reset_expected.delete();
    res_valid_seen = res_valid;
    res_data_seen = res_data;

    // ready for the next edge
    if (!powered_up) begin
      res_ready = 1'b0;
    end else if (stall_left > 0) begin
      stall_left--;
      res_ready = 1'b0;
    end else if (stream_running && stall_at >= 0 && results_taken >= stall_at) begin
      stall_left = stall_cycles - 1;
      stall_at = stall_points.size() > 0 ? stall_points.pop_front() : -1;
      res_ready = 1'b0;
    end else begin
      res_ready = !chance(res_gap);
    end
  end

  // outputs in reset
  always @(negedge clk)
    if (in_compute_reset()) begin
      if (act_ready !== 1'b0) fail("act_ready is not 0 in compute reset");
      if (wgt_ready !== 1'b0) fail("wgt_ready is not 0 in compute reset");
      if (res_valid !== 1'b0) fail("res_valid is not 0 in compute reset");
    end else if (in_compute_release()) begin
      if (act_ready !== 1'b0) fail($sformatf("act_ready is not 0 at edge %0d of clk after rst_n rose", compute_release_edges));
      if (wgt_ready !== 1'b0) fail($sformatf("wgt_ready is not 0 at edge %0d of clk after rst_n rose", compute_release_edges));
      if (res_valid !== 1'b0) fail($sformatf("res_valid is not 0 at edge %0d of clk after rst_n rose", compute_release_edges));
    end

  // a compute reset ends the stream and its feeders
  always @(negedge rst_n) begin
    feed_on = 1'b0;
    act_valid = 1'b0;
    wgt_valid = 1'b0;
    reset_expected = expected;
    expected.delete();
    stream_running = 1'b0;
    act_closed = 1'b0;
    weight_closed = 1'b0;
    stall_left = 0;
    stall_at = -1;
    stall_points.delete();
  end

  // register port host
  bit host_abandoned = 1'b0;
  bit clear_closed_on_request = 1'b0;
  logic reg_ack_seen = 1'b0;
  realtime request_time = 0;
  realtime ack_time = 0;
  longint request_cycle = 0;
  longint ack_cycle = 0;
  int results_at_request = 0;
  int results_at_ack = 0;
  int act_at_request = 0;
  int weight_at_request = 0;
  int act_at_ack = 0;
  int weight_at_ack = 0;

  bit request_through_reset = 1'b0;

  always @(negedge reg_rst_n) begin
    if (!request_through_reset) reg_req = 1'b0;
    host_abandoned = 1'b1;
  end

  // The register domain samples its first request at the fifth edge after
  // reg_rst_n rises, and acknowledges it four edges later at the earliest.
  localparam int FIRST_ACK_EDGES = 9;

  // handshake rules at the port
  always @(negedge reg_clk) begin
    if (in_register_reset()) begin
      if (reg_ack !== 1'b0) fail("reg_ack is not 0 in register reset");
    end else if (reg_rst_n_at_edge) begin
      if (reg_ack && !reg_ack_seen && !reg_req_at_edge) fail("reg_ack rose without a request");
      if (reg_ack && !reg_ack_seen && !scan_mode && register_reset_taken && register_release_edges < FIRST_ACK_EDGES)
        fail($sformatf("reg_ack rose at edge %0d of reg_clk after reg_rst_n rose", register_release_edges));
      if (!reg_ack && reg_ack_seen && reg_req_at_edge) fail("reg_ack fell while reg_req was 1");
    end
    reg_ack_seen = reg_ack;
  end

  // One process runs every four-phase access, so that its code exists once.
  // Callers wait on events rather than on expressions, because a simulator
  // that inlines each call would otherwise evaluate every waiting expression
  // at every step.
  // host_acked is 1 once reg_ack was seen; a register reset abandons the access.
  typedef struct {
    bit write;
    logic [31:0] address;
    logic [31:0] data;
  } host_request_t;

  host_request_t host_queue[$];
  int host_issued = 0;
  int host_completed = 0;
  event host_request;
  event host_done;
  logic [31:0] host_rdata = '0;
  bit host_acked = 1'b0;
  bit reset_in_access = 1'b0;
  realtime reg_falling_edge_time = -1.0;

  always @(negedge reg_clk) reg_falling_edge_time = $realtime;

  // With the nominal clocks reg_ack rises at the fifth edge of reg_clk after
  // the one that samples reg_req, seen here at the sixth falling edge, and
  // falls at the edge after the one that samples reg_req low.
  localparam int ACK_RISE_EDGES = 6;
  localparam int ACK_FALL_EDGES = 2;

  function automatic bit gamma_beta_address(logic [31:0] address);
    return address[31:2] >= ADDR_GAMMA_BETA[31:2] && address[31:2] < ADDR_GAMMA_BETA[31:2] + MAX_WIDTH;
  endfunction

  always @(negedge rst_n or negedge reg_rst_n) reset_in_access = 1'b1;

  initial begin
    host_request_t request;
    int waited;
    forever begin
      while (host_queue.size() == 0) @(host_request);
      request = host_queue.pop_front();
      host_rdata = '0;
      host_acked = 1'b0;

      // the next request may rise at the very edge that saw reg_ack fall
      if ($realtime != reg_falling_edge_time || reg_ack) @(negedge reg_clk);
      while (!reg_rst_n) @(negedge reg_clk);
      host_abandoned = 1'b0;
      // Right after a reset the synchronizers still hold the port for an
      // edge or two, so the acknowledge timing is judged from then on.
      reset_in_access = !rst_n || !reg_rst_n || $realtime - reset_release_time < 5.0 * REG_PERIOD_NS;
      reg_write = request.write;
      reg_addr = request.address;
      reg_wdata = request.data;
      reg_req = 1'b1;
      request_time = $realtime;
      request_cycle = cycle;
      results_at_request = results_taken;
      act_at_request = act_taken;
      weight_at_request = weight_taken;
      if (clear_closed_on_request) begin
        act_closed = 1'b0;
        weight_closed = 1'b0;
        clear_closed_on_request = 1'b0;
      end

      waited = 0;
      do begin
        @(negedge reg_clk);
        waited++;
      end while (!reg_ack && !host_abandoned && waited < ACCESS_TIMEOUT);
      if (!host_abandoned && !reg_ack) begin
        fail($sformatf("no reg_ack for the %s of %08h", request.write ? "write" : "read", request.address));
        reg_req = 1'b0;
      end else if (!host_abandoned) begin
        if (!reset_in_access && !gamma_beta_address(request.address) && waited != ACK_RISE_EDGES)
          fail($sformatf("reg_ack for the %s of %08h rose %0d edges of reg_clk after reg_req was sampled, not %0d",
                         request.write ? "write" : "read", request.address, waited - 1, ACK_RISE_EDGES - 1));
        if (!reset_in_access && gamma_beta_address(request.address) && waited < ACK_RISE_EDGES)
          fail($sformatf("reg_ack for the access to %08h rose after %0d edges of reg_clk", request.address, waited - 1));
        host_acked = 1'b1;
        ack_time = $realtime - REG_PERIOD_NS / 2.0;
        ack_cycle = cycle;
        results_at_ack = results_taken;
        act_at_ack = act_taken;
        weight_at_ack = weight_taken;
        host_rdata = reg_rdata;
        reg_req = 1'b0;

        waited = 0;
        forever begin
          @(negedge reg_clk);
          waited++;
          if (!host_abandoned && !reg_ack && !reset_in_access && waited != ACK_FALL_EDGES)
            fail($sformatf("reg_ack fell %0d edges of reg_clk after reg_req was dropped, not %0d", waited, ACK_FALL_EDGES));
          if (host_abandoned || !reg_ack) break;
          if (!request.write && reg_rdata !== host_rdata)
            fail($sformatf("reg_rdata of %08h changed while reg_ack was 1", request.address));
          if (waited > ACCESS_TIMEOUT) begin
            fail($sformatf("reg_ack stays 1 after the access to %08h", request.address));
            break;
          end
        end
      end
      host_completed++;
      -> host_done;
    end
  end

  task automatic reg_access(input bit write, input logic [31:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output bit acked);
    host_request_t request;
    int ticket;
    request.write = write;
    request.address = address;
    request.data = data;
    host_queue.push_back(request);
    host_issued++;
    ticket = host_issued;
    -> host_request;
    while (host_completed < ticket) @(host_done);
    rdata = host_rdata;
    acked = host_acked;
  endtask

  task automatic write_register(logic [31:0] address, logic [31:0] data);
    logic [31:0] rdata;
    bit acked;
    reg_access(1'b1, address, data, rdata, acked);
    if (!acked) fail($sformatf("write of %08h was not acknowledged", address));
  endtask

  task automatic read_register(logic [31:0] address, output logic [31:0] data);
    bit acked;
    reg_access(1'b0, address, 32'h0, data, acked);
    if (!acked) fail($sformatf("read of %08h was not acknowledged", address));
  endtask

  task automatic expect_register(logic [31:0] address, logic [31:0] want, string what);
    logic [31:0] data;
    read_register(address, data);
    if (data !== want) fail($sformatf("%s: %08h reads %08h, expected %08h", what, address, data, want));
  endtask

  // register contents as programmed
  int model_depth = RESET_DEPTH;
  bit model_k_refused = 1'b0;
  shortint gamma_model[];
  shortint beta_model[];
  bit gamma_beta_written[MAX_WIDTH];

  function automatic void reset_register_model();
    model_depth = RESET_DEPTH;
    model_k_refused = 1'b0;
  endfunction

  task automatic write_depth(logic [31:0] data);
    write_register(ADDR_DEPTH, data);
    if (data[17:0] < MIN_DEPTH) model_k_refused = 1'b1;
    else begin
      model_depth = int'(data[17:0]);
      model_k_refused = 1'b0;
    end
  endtask

  task automatic write_gamma_beta(int column, shortint gamma, shortint beta);
    write_register(ADDR_GAMMA_BETA + 4 * column, {beta, gamma});
    gamma_model[column] = gamma;
    beta_model[column] = beta;
    gamma_beta_written[column] = 1'b1;
  endtask

  task automatic expect_gamma_beta(int column);
    expect_register(ADDR_GAMMA_BETA + 4 * column, {beta_model[column], gamma_model[column]},
                    $sformatf("GAMMA_BETA column %0d", column));
  endtask

  function automatic shortint random_gamma();
    case ($urandom_range(0, 9))
      0: return shortint'($urandom());
      1: return shortint'($urandom_range(0, 64)) - 32;
      default: return shortint'($urandom_range(0, 1536)) - 512;
    endcase
  endfunction

  function automatic shortint random_beta();
    case ($urandom_range(0, 9))
      0: return shortint'($urandom());
      1: return 16'sd0;
      default: return shortint'($urandom_range(0, 4096)) - 2048;
    endcase
  endfunction

  task automatic load_gamma_beta(int columns);
    for (int column = 0; column < columns; column++)
      write_gamma_beta(column, random_gamma(), random_beta());
  endtask

  // operands
  function automatic byte random_operand(int kind);
    case (kind)
      0: return byte'($urandom());
      1: return chance(50) ? -8'sd128 : 8'sd127;
      2: return byte'($urandom_range(0, 6)) - 3;
      default: return 8'sd0;
    endcase
  endfunction

  function automatic int operand_kind(bit mixed, int zero_percent);
    int draw = $urandom_range(0, 99);
    if (!mixed) return 0;
    if (draw < zero_percent) return 3;
    if (draw < 70) return 0;
    if (draw < 88) return 1;
    return 2;
  endfunction

  function automatic int shift_for(int depth, bit mixed);
    int shift = ($clog2(depth) + 1) / 2 - 1;
    if (mixed) shift += $urandom_range(0, 5);
    if (mixed && chance(10)) shift = $urandom_range(0, 31);
    if (shift < 0) shift = 0;
    return shift;
  endfunction

  function automatic int random_eps();
    case ($urandom_range(0, 3))
      0: return 0;
      1: return $urandom_range(0, 65535);
      default: return $urandom_range(0, 300);
    endcase
  endfunction

  // operands that a test builds itself replace the random ones once
  byte given_act[];
  byte given_weight[];
  bit operands_given = 1'b0;

  // stream set-up and model
  task automatic prepare_stream(stream_t s);
    int width = width_columns(s.width_code);
    int passes = s.blocks * width / COLS;
    int span = passes * s.depth;
    act_store = new[span * ROWS];
    weight_store = new[span * COLS];

    // a few rows of a block are all zero, so that their variance is 0
    for (int lane = 0; lane < s.blocks * row_count; lane++) begin
      bit zero_row = s.mixed_data && chance(5);
      int block = lane / row_count;
      int row = lane % row_count;
      for (int pass = block * width / COLS; pass < (block + 1) * width / COLS; pass++) begin
        int kind = zero_row ? 3 : operand_kind(s.mixed_data, 5);
        for (int k = 0; k < s.depth; k++)
          act_store[(pass * s.depth + k) * ROWS + row] = random_operand(kind);
      end
    end
    for (int lane = 0; lane < passes * column_count; lane++) begin
      int kind = operand_kind(s.mixed_data, 0);
      int pass = lane / column_count;
      int column = lane % column_count;
      for (int k = 0; k < s.depth; k++)
        weight_store[(pass * s.depth + k) * COLS + column] = random_operand(kind);
    end
    if (operands_given) begin
      act_store = given_act;
      weight_store = given_weight;
      operands_given = 1'b0;
    end

    for (int column = 0; column < width; column++)
      if (!gamma_beta_written[column]) fail($sformatf("bench: gamma and beta of column %0d were never written", column));

    expected.delete();
    stream_values = new[s.blocks * ROWS * width];
    stream_stats = new[s.blocks * ROWS];
    for (int block = 0; block < s.blocks; block++) begin
      shortint values[];
      row_stats_t stats[];
      byte results[];
      block_model(act_store, weight_store, s.depth, width, s.shift, s.eps, block, gamma_model, beta_model,
                  values, stats, results);
      block_transfers(results, width, expected);
      for (int index = 0; index < ROWS * width; index++) stream_values[block * ROWS * width + index] = values[index];
      for (int row = 0; row < stats.size(); row++) stream_stats[block * ROWS + row] = stats[row];
    end

    stream_width = width;
    stream_passes = passes;
    stream_depth = s.depth;
    feed_span = span;
    feed_total = span + TRAILING;
    results_total = expected.size();
    act_taken = 0;
    weight_taken = 0;
    results_taken = 0;
    first_operand_cycle = -1;
    last_operand_cycle = -1;
    first_result_cycle = -1;
    last_result_cycle = -1;
  endtask

  task automatic program_stream(stream_t s);
    write_depth(s.depth);
    write_register(ADDR_WIDTH, s.width_code);
    write_register(ADDR_SHIFT, s.shift);
    write_register(ADDR_EPS, s.eps);
    write_register(ADDR_BLOCKS, s.blocks);
  endtask

  // stream timing as seen at the ports
  longint start_request_cycle = 0;
  longint start_ack_cycle = 0;
  int steps_tail = -1;
  bit operand_ports_open = 1'b1;

  longint feed_on_cycle = 0;

  task automatic start_feeding();
    if (!feed_on) feed_on_cycle = cycle;
    feed_on = 1'b1;
  endtask

  logic [31:0] start_word = START;

  int stream_number = 0;

  task automatic begin_stream(stream_t s);
    bit ports_were_open = operand_ports_open;
    stream_number++;
    $display("stream %0d at cycle %0d: K %0d, W %0d, %0d row blocks, SHIFT %0d, EPS %0d, gaps %0d %0d %0d%%",
             stream_number, cycle, s.depth, width_columns(s.width_code), s.blocks, s.shift, s.eps,
             s.act_gap, s.weight_gap, s.res_gap);
    act_gap = s.act_gap;
    weight_gap = s.weight_gap;
    res_gap = s.res_gap;
    last_progress_cycle = cycle;
    stream_running = 1'b1;
    if (s.feed_lead > 0) begin
      start_feeding();
      repeat (s.feed_lead) @(negedge clk);
    end

    clear_closed_on_request = 1'b1;
    write_register(ADDR_CONTROL, start_word);
    start_word = START;
    start_request_cycle = request_cycle;
    start_ack_cycle = ack_cycle;

    // what the queues took before the start
    if (!ports_were_open && (act_at_request != 0 || weight_at_request != 0))
      fail($sformatf("%0d activation and %0d weight transfers taken before the start", act_at_request, weight_at_request));
    if (act_at_request > QUEUE_DEPTH || weight_at_request > QUEUE_DEPTH)
      fail($sformatf("the queues took %0d and %0d transfers before the start", act_at_request, weight_at_request));
    if (ports_were_open && feed_on && request_cycle - feed_on_cycle >= 20 && s.act_gap == 0 && s.weight_gap == 0 &&
        (act_at_request != QUEUE_DEPTH || weight_at_request != QUEUE_DEPTH))
      fail($sformatf("the queues held %0d and %0d transfers before the start, not %0d",
                     act_at_request, weight_at_request, QUEUE_DEPTH));
    start_feeding();
    last_progress_cycle = cycle;
  endtask

  function automatic bit stream_busy();
    return stream_running && (expected.size() > 0 || act_taken < feed_total || weight_taken < feed_total);
  endfunction

  function automatic bit stalled_by_bench();
    return stall_left > 0 || (stall_at >= 0 && results_taken >= stall_at);
  endfunction

  // Wait for the stream's last result, with a transfer watchdog.
  task automatic wait_stream();
    while (stream_busy()) begin
      @(negedge clk);
      if (stalled_by_bench()) last_progress_cycle = cycle;
      if (cycle - last_progress_cycle > PROGRESS_LIMIT) begin
        fail($sformatf("no transfer for %0d cycles: %0d of %0d activation, %0d of %0d weight, %0d of %0d result transfers",
                       PROGRESS_LIMIT, act_taken, feed_total, weight_taken, feed_total, results_taken, results_total));
        stream_running = 1'b0;
      end
    end
  endtask

  // The status and counters once the stream has ended.
  task automatic check_stream_end(int passes_run);
    logic [31:0] steps;
    logic [31:0] stalls;
    int tail;
    longint window_low;
    longint window_high;
    wait_stream();
    if (!stream_running) return;
    stream_running = 1'b0;
    feed_on = 1'b0;
    operand_ports_open = 1'b0;
    if (act_taken != feed_total || weight_taken != feed_total)
      fail($sformatf("the stream took %0d activation and %0d weight transfers, expected %0d", act_taken, weight_taken, feed_total));
    repeat (8) @(negedge clk);

    expect_register(ADDR_STATUS, {29'h0, model_k_refused, 1'b1, 1'b0}, "STATUS after the stream");
    expect_register(ADDR_RESULTS, results_total, "RESULTS after the stream");
    read_register(ADDR_STEPS, steps);
    read_register(ADDR_STALLS, stalls);

    // steps after the last transfer are the design's own, but the same for every stream
    tail = int'(steps) - passes_run * stream_depth;
    if (tail < TRAILING || tail > TRAILING + 3 * ROWS + COLS)
      fail($sformatf("STEPS is %0d for %0d passes of depth %0d", steps, passes_run, stream_depth));
    else if (steps_tail < 0) steps_tail = tail;
    else if (tail != steps_tail)
      fail($sformatf("STEPS is %0d: %0d steps beyond the passes, %0d in an earlier stream", steps, tail, steps_tail));

    // every cycle with STATUS.busy = 1 is a step or a stall
    window_low = last_result_cycle - start_ack_cycle - 2;
    window_high = last_result_cycle - start_request_cycle + 4;
    if (longint'(steps) + longint'(stalls) < window_low || longint'(steps) + longint'(stalls) > window_high)
      fail($sformatf("STEPS %0d and STALLS %0d do not add up to the %0d to %0d cycles from start to the last result",
                     steps, stalls, window_low, window_high));
  endtask

  // Counters read during a stream lie between their values at request and acknowledge.
  task automatic check_counters_midstream();
    logic [31:0] value;
    read_register(ADDR_RESULTS, value);
    if (stream_running && (int'(value) < results_at_request - 2 || int'(value) > results_at_ack))
      fail($sformatf("RESULTS reads %0d during the stream, with %0d to %0d results transferred", value, results_at_request, results_at_ack));
    read_register(ADDR_STEPS, value);
    if (stream_running && (int'(value) > (act_at_ack < weight_at_ack ? act_at_ack : weight_at_ack) + 3 * ROWS + COLS))
      fail($sformatf("STEPS reads %0d during the stream, with %0d and %0d transfers taken", value, act_at_ack, weight_at_ack));
  endtask

  task automatic check_busy_midstream();
    logic [31:0] status;
    read_register(ADDR_STATUS, status);
    if (stream_running && results_at_ack < results_total - 2 && status !== {29'h0, model_k_refused, 1'b0, 1'b1})
      fail($sformatf("STATUS reads %08h during the stream", status));
  endtask

  task automatic run_stream(stream_t s);
    program_stream(s);
    prepare_stream(s);
    begin_stream(s);
    check_stream_end(stream_passes);
  endtask

  // Stop during row block `block`; the stream then ends after it. A row
  // block has begun once either port took its first transfer.
  task automatic stop_in_block(int block, logic [31:0] stop_word);
    int per_block = stream_width / COLS * stream_depth;
    int begun;
    int taken_at_request;
    int taken_at_ack;
    while (stream_running && act_taken < block * per_block + per_block / 4) @(negedge clk);
    write_register(ADDR_CONTROL, stop_word);
    taken_at_request = act_at_request > weight_at_request ? act_at_request : weight_at_request;
    taken_at_ack = act_at_ack > weight_at_ack ? act_at_ack : weight_at_ack;
    if ((block > 0 && taken_at_request <= block * per_block) || taken_at_ack > (block + 1) * per_block)
      fail($sformatf("bench: the stop landed between transfers %0d and %0d, not inside row block %0d",
                     taken_at_request, taken_at_ack, block));
    begun = block + 1;
    feed_total = begun * per_block + TRAILING;
    while (expected.size() > begun * stream_width * ROWS / 2 - results_taken) void'(expected.pop_back());
    results_total = begun * stream_width * ROWS / 2;
    stream_passes = begun * stream_width / COLS;
  endtask

  // A stop aimed at the start of row block `block` + 1 may land on either
  // side of it. The outcome is taken from the ports where they show it, else
  // from STATUS once the shorter stream's results are out.
  task automatic stop_near_boundary(int block, int lead);
    int per_block = stream_width / COLS * stream_depth;
    int boundary = (block + 1) * per_block;
    int results_short = (block + 1) * stream_width * ROWS / 2;
    int taken_at_request;
    int taken_at_ack;
    logic [31:0] status;
    bit short_stream;
    while (stream_running && (act_taken > weight_taken ? act_taken : weight_taken) < boundary - lead) @(negedge clk);
    write_register(ADDR_CONTROL, STOP);
    taken_at_request = act_at_request > weight_at_request ? act_at_request : weight_at_request;
    taken_at_ack = act_at_ack > weight_at_ack ? act_at_ack : weight_at_ack;

    // the longer stream keeps the next row block
    while (expected.size() > (block + 2) * stream_width * ROWS / 2 - results_taken) void'(expected.pop_back());
    feed_total = (block + 2) * per_block + TRAILING;
    results_total = (block + 2) * stream_width * ROWS / 2;
    stream_passes = (block + 2) * stream_width / COLS;

    if (taken_at_ack <= boundary) short_stream = 1'b1;
    else if (taken_at_request > boundary) short_stream = 1'b0;
    else begin
      while (stream_running && results_taken < results_short) @(negedge clk);
      repeat (10) @(negedge clk);
      read_register(ADDR_STATUS, status);
      short_stream = !status[0];
    end
    $display("stop between transfers %0d and %0d, row block %0d starts at %0d: the stream keeps %0d row blocks",
             taken_at_request, taken_at_ack, block + 1, boundary, block + (short_stream ? 1 : 2));
    if (short_stream) begin
      feed_total = boundary + TRAILING;
      while (expected.size() > results_short - results_taken) void'(expected.pop_back());
      results_total = results_short;
      stream_passes = (block + 1) * stream_width / COLS;
      if (act_taken > feed_total || weight_taken > feed_total)
        fail($sformatf("the stream ended after row block %0d but took %0d and %0d transfers", block, act_taken, weight_taken));
      act_closed = act_taken >= feed_total;
      weight_closed = weight_taken >= feed_total;
    end
  endtask

  // With the nominal clocks the held step meets the stop at a lead of 7 or 8
  // edges of clk after the edge of reg_clk that samples the request. The
  // leads around those allow for a cycle more or less.
  localparam int STOP_LEAD_FIRST = 6;
  localparam int STOP_LEAD_LAST = 10;

  // A stop aimed at the last step of row block 0 of two, with row block 1
  // already begun, so that the stream keeps both whatever the stop's cycle.
  // The last weight of row block 0 is held until `lead` edges of clk after
  // the stop request is sampled, which moves that step across the cycles in
  // which the stop can take effect, while the activation queue holds row
  // block 1's first transfers.
  task automatic stop_at_last_step(int lead);
    int per_block = stream_width / COLS * stream_depth;
    int waited = 0;
    weight_hold_at = per_block - 1;
    while (stream_running && act_taken < per_block + QUEUE_DEPTH - 1 && waited < PROGRESS_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (act_taken != per_block + QUEUE_DEPTH - 1 || weight_taken != per_block - 1)
      fail($sformatf("bench: %0d activation and %0d weight transfers taken before the stop at the end of row block 0",
                     act_taken, weight_taken));
    fork
      write_register(ADDR_CONTROL, STOP);
      begin
        @(posedge reg_req);
        @(posedge reg_clk);
        repeat (lead) @(posedge clk);
        weight_hold_at = -1;
      end
    join
  endtask

  // random stream within the small sizes
  function automatic stream_t random_stream(int max_width_code, int max_blocks);
    stream_t s;
    s.depth = chance(70) ? $urandom_range(MIN_DEPTH, 40) : $urandom_range(41, 96);
    s.width_code = $urandom_range(0, max_width_code);
    s.blocks = $urandom_range(1, max_blocks);
    s.shift = shift_for(s.depth, 1'b1);
    s.eps = random_eps();
    s.act_gap = chance(30) ? 0 : $urandom_range(0, 60);
    s.weight_gap = chance(30) ? 0 : $urandom_range(0, 60);
    s.res_gap = chance(30) ? 0 : $urandom_range(0, 60);
    s.mixed_data = 1'b1;
    s.feed_lead = chance(50) ? $urandom_range(1, 30) : 0;
    return s;
  endfunction

  function automatic stream_t steady_stream(int depth, int width_code, int blocks);
    stream_t s;
    s.depth = depth;
    s.width_code = width_code;
    s.blocks = blocks;
    s.shift = shift_for(depth, 1'b0);
    s.eps = $urandom_range(0, 255);
    s.act_gap = 0;
    s.weight_gap = 0;
    s.res_gap = 0;
    s.mixed_data = 1'b0;
    s.feed_lead = 0;
    return s;
  endfunction

  // resets
  task automatic compute_reset();
    compute_reset_time = $realtime;
    rst_n = 1'b0;
    repeat (COMPUTE_RESET_CYCLES) @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1'b1;
  endtask

  task automatic register_reset();
    register_reset_time = $realtime;
    reg_rst_n = 1'b0;
    repeat (REGISTER_RESET_CYCLES) @(posedge reg_clk);
    #(REG_PERIOD_NS * 0.41);
    reg_rst_n = 1'b1;
  endtask

  // At power-up rst_n is released only once reg_rst_n has been asserted for
  // POWER_UP_REGISTER_CYCLES cycles of reg_clk, as the specification asks.
  localparam int POWER_UP_REGISTER_CYCLES = 4;

  task automatic power_up();
    fork
      register_reset();
      begin
        compute_reset_time = $realtime;
        rst_n = 1'b0;
        repeat (COMPUTE_RESET_CYCLES) @(posedge clk);
        while ($realtime - register_reset_time < POWER_UP_REGISTER_CYCLES * REG_PERIOD_NS) @(posedge clk);
        #(period_ns * 0.37);
        rst_n = 1'b1;
      end
    join
    reset_register_model();
    operand_ports_open = 1'b1;
    @(negedge reg_clk);
  endtask

  // workload runs
  task automatic print_figures(int passes, int depth);
    real macs = real'(passes) * real'(depth) * real'(ROWS * COLS);
    real operand_cycles = real'(last_operand_cycle - first_operand_cycle + 1);
    real result_cycles = real'(last_result_cycle - first_result_cycle + 1);
    $display("operand transfers from cycle %0d to %0d, results from %0d to %0d",
             first_operand_cycle, last_operand_cycle, first_result_cycle, last_result_cycle);
    $display("FIGURE macs_per_cycle %.2f", macs / operand_cycles);
    $display("FIGURE results_per_cycle %.3f", 2.0 * real'(results_total) / result_cycles);
  endtask

  task automatic test_steady(int width_code, int blocks);
    stream_t s = steady_stream(ROWS * 16, width_code, blocks);
    for (int column = 0; column < width_columns(width_code); column++)
      if (!gamma_beta_written[column]) write_gamma_beta(column, random_gamma(), random_beta());
    run_stream(s);
    check_full_rate();
    print_figures(s.blocks * width_columns(width_code) / COLS, s.depth);
  endtask

  // the smallest accepted K, and refused smaller ones
  // At the smallest K a third copy wave follows the first while its later
  // pairs still drain, so the runs at that K have four passes or more: one
  // row block of W = 128, with the feeders and the sink always ready, and
  // three row blocks of W = 64 with gaps.
  task automatic test_depth();
    stream_t s;
    load_gamma_beta(128);
    s = steady_stream(MIN_DEPTH, 1, 1);
    s.mixed_data = 1'b1;
    run_stream(s);
    s = steady_stream(MIN_DEPTH, 0, 3);
    s.mixed_data = 1'b1;
    s.act_gap = 10;
    s.weight_gap = 10;
    s.res_gap = 10;
    run_stream(s);

    write_depth(ROWS);
    expect_register(ADDR_DEPTH, MIN_DEPTH, "K after a write of R");
    expect_register(ADDR_STATUS, 32'h6, "STATUS after a refused K");
    write_depth(ROWS + 1);
    write_depth(MIN_DEPTH - 1);
    expect_register(ADDR_DEPTH, MIN_DEPTH, "K after a write just below the smallest");

    // the refused values must not reach the stream
    s = steady_stream(MIN_DEPTH, 0, 1);
    s.mixed_data = 1'b1;
    write_register(ADDR_WIDTH, s.width_code);
    write_register(ADDR_BLOCKS, s.blocks);
    write_register(ADDR_SHIFT, s.shift);
    write_register(ADDR_EPS, s.eps);
    prepare_stream(s);
    begin_stream(s);
    check_stream_end(stream_passes);

    write_depth(32'h0004_0000 | (MIN_DEPTH + 1));
    expect_register(ADDR_DEPTH, MIN_DEPTH + 1, "K after a write above 262,143");
    expect_register(ADDR_STATUS, 32'h2, "STATUS after an accepted K");
    s = random_stream(0, 3);
    s.depth = MIN_DEPTH + 1;
    s.blocks = 3;
    s.act_gap = 0;
    s.weight_gap = 0;
    program_stream(s);
    prepare_stream(s);
    begin_stream(s);
    stop_near_boundary(1, $urandom_range(0, 12));
    check_stream_end(stream_passes);
  endtask

  // res_ready low for 1,150 cycles while column block 3 of row block 0 is
  // read, so that row block 2 writes SRAMs 0 to 3 while the reader is on
  // column blocks 4 to 7 of the same buffer. Gamma and beta of the columns
  // that the stream does not use are written meanwhile, for the workload
  // that follows.
  task automatic stall_in_column_block();
    stream_t s = steady_stream(ROWS * 16, 2, 3);
    int width = width_columns(s.width_code);
    load_gamma_beta(width);
    program_stream(s);
    prepare_stream(s);
    stall_at = 3 * PAIRS * ROWS + 2 * ROWS;
    stall_cycles = 1150;
    begin_stream(s);
    fork
      step_read_phase();
    join_none
    for (int column = width; column < MAX_WIDTH; column++) write_gamma_beta(column, random_gamma(), random_beta());
    check_stream_end(stream_passes);
  endtask

  // The sink stops for 700 cycles just as the normalize has read the last
  // buffer word of a row block, with W = 64 and K = 256. Row block b + 2 then
  // fills the buffers that row block b has left, and its statistics are
  // computed while row block b's last values still wait for the sink. The
  // stalls fall at several counts before each block's end, so that one of
  // them follows the read of the last word.
  task automatic stall_after_block_read();
    stream_t s = steady_stream(256, 0, 5);
    int per_block = width_columns(s.width_code) * ROWS / 2;
    program_stream(s);
    prepare_stream(s);
    stall_cycles = 700;
    stall_at = 1 * per_block - 14;
    stall_points = '{2 * per_block - 9, 3 * per_block - 4};
    begin_stream(s);
    check_stream_end(stream_passes);
  endtask

  // a long stall fills the buffers and stops the operands
  task automatic stall_to_full_buffers();
    stream_t s = steady_stream(64, 0, 4);
    int act_mark;
    program_stream(s);
    prepare_stream(s);
    stall_at = 0;
    stall_cycles = 1600;
    begin_stream(s);
    while (stream_running && !(stall_left > 0 && stall_left < 400)) @(negedge clk);
    act_mark = act_taken;
    while (stream_running && stall_left > 0) @(negedge clk);
    if (act_taken != act_mark || act_taken >= feed_total)
      fail($sformatf("operands still taken late in a stall of %0d cycles (%0d then %0d of %0d)",
                     stall_cycles, act_mark, act_taken, feed_total));
    check_stream_end(stream_passes);
  endtask

  // random gaps and configurations, with register traffic during the streams
  task automatic midstream_traffic(stream_t s);
    int width = width_columns(s.width_code);
    while (stream_busy()) begin
      case ($urandom_range(0, 7))
        0: check_busy_midstream();
        1: check_counters_midstream();
        2: begin
          // configuration written now belongs to the next stream
          write_register(ADDR_SHIFT, $urandom_range(0, 31));
          write_register(ADDR_EPS, $urandom_range(0, 65535));
          write_register(ADDR_WIDTH, $urandom_range(0, 3));
          write_register(ADDR_BLOCKS, $urandom_range(1, 4));
          write_depth($urandom_range(MIN_DEPTH, 300));
        end
        3: write_register(ADDR_CONTROL, START);
        4: if (width < MAX_WIDTH) write_gamma_beta($urandom_range(width, MAX_WIDTH - 1), random_gamma(), random_beta());
        5: begin
          int column = $urandom_range(0, width - 1);
          write_gamma_beta(column, gamma_model[column], beta_model[column]);
        end
        6: expect_gamma_beta($urandom_range(0, width - 1));
        default: repeat ($urandom_range(1, 200)) @(negedge clk);
      endcase
    end
  endtask

  task automatic test_random();
    stream_t s;
    load_gamma_beta(128);
    for (int number = 0; number < 2; number++) begin
      s = random_stream(1, 2);
      program_stream(s);
      prepare_stream(s);
      begin_stream(s);
      midstream_traffic(s);
      check_stream_end(stream_passes);
    end

    // stop during the second row block of three
    s = random_stream(1, 3);
    s.width_code = 1;
    s.depth = 24;
    s.blocks = 3;
    s.act_gap = 20;
    s.weight_gap = 20;
    program_stream(s);
    prepare_stream(s);
    begin_stream(s);
    stop_in_block(1, STOP);
    midstream_traffic(s);
    check_stream_end(stream_passes);

    // stop at the edge of a row block
    s = random_stream(0, 3);
    s.depth = MIN_DEPTH;
    s.blocks = 3;
    s.act_gap = 0;
    s.weight_gap = 0;
    program_stream(s);
    prepare_stream(s);
    begin_stream(s);
    stop_near_boundary(0, $urandom_range(0, 12));
    check_stream_end(stream_passes);

    // stop in the last step of the next to last row block
    s = steady_stream(MIN_DEPTH, 0, 2);
    s.mixed_data = 1'b1;
    program_stream(s);
    for (int lead = STOP_LEAD_FIRST; lead <= STOP_LEAD_LAST; lead++) begin
      prepare_stream(s);
      begin_stream(s);
      stop_at_last_step(lead);
      check_stream_end(stream_passes);
    end
    stops_at_block_end();

    // stop while both feeders pause in row block 1, and at its start
    stop_in_pause(5);
    stop_in_pause(0);
  endtask

  // register file
  task automatic test_registers();
    logic [31:0] unmapped[$] = '{32'h0000_001C, 32'h0000_002C, 32'h0000_0FFC, 32'h0000_1800,
                                 32'h0000_2000, 32'h8000_0008, 32'h0010_1000, 32'hFFFF_FFFC};
    logic [31:0] patterns[$] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
    int words[$] = '{8, 16, 32, 63};
    logic [31:0] data;
    stream_t s;

    // reset values
    expect_register(ADDR_CONTROL, 0, "CONTROL after reset");
    expect_register(ADDR_STATUS, 0, "STATUS after reset");
    expect_register(ADDR_DEPTH, RESET_DEPTH, "K after reset");
    expect_register(ADDR_WIDTH, RESET_WIDTH_CODE, "WIDTH after reset");
    expect_register(ADDR_SHIFT, 0, "SHIFT after reset");
    expect_register(ADDR_EPS, 0, "EPS after reset");
    expect_register(ADDR_BLOCKS, RESET_BLOCKS, "BLOCKS after reset");
    expect_register(ADDR_STEPS, 0, "STEPS after reset");
    expect_register(ADDR_RESULTS, 0, "RESULTS after reset");
    expect_register(ADDR_STALLS, 0, "STALLS after reset");
    foreach (unmapped[index]) expect_register(unmapped[index], 0, "unmapped address");

    // every bit both ways, reserved bits read 0
    foreach (patterns[index]) begin
      logic [31:0] pattern = patterns[index];
      write_depth(pattern);
      write_register(ADDR_WIDTH, pattern);
      write_register(ADDR_SHIFT, pattern);
      write_register(ADDR_EPS, pattern);
      write_register(ADDR_BLOCKS, pattern);
      expect_register(ADDR_DEPTH, model_depth, "K pattern");
      expect_register(ADDR_WIDTH, {30'h0, pattern[1:0]}, "WIDTH pattern");
      expect_register(ADDR_SHIFT, {27'h0, pattern[4:0]}, "SHIFT pattern");
      expect_register(ADDR_EPS, {16'h0, pattern[15:0]}, "EPS pattern");
      expect_register(ADDR_BLOCKS, {16'h0, pattern[15:0]}, "BLOCKS pattern");
      expect_register(ADDR_STATUS, {29'h0, model_k_refused, 2'b00}, "STATUS pattern");
    end
    write_register(ADDR_STATUS, 32'hFFFF_FFFF);
    write_register(ADDR_STEPS, 32'hFFFF_FFFF);
    write_register(ADDR_RESULTS, 32'hFFFF_FFFF);
    write_register(ADDR_STALLS, 32'hFFFF_FFFF);
    write_register(ADDR_CONTROL, 32'hFFFF_FFFC);
    expect_register(ADDR_STATUS, {29'h0, model_k_refused, 2'b00}, "STATUS is read-only");
    expect_register(ADDR_STEPS, 0, "STEPS is read-only");
    expect_register(ADDR_RESULTS, 0, "RESULTS is read-only");
    expect_register(ADDR_STALLS, 0, "STALLS is read-only");
    expect_register(ADDR_CONTROL, 0, "CONTROL reads 0");

    // K limits
    write_depth(MIN_DEPTH);
    expect_register(ADDR_DEPTH, MIN_DEPTH, "K at its minimum");
    expect_register(ADDR_STATUS, 0, "k_refused cleared by an accepted K");
    write_depth(MIN_DEPTH - 1);
    expect_register(ADDR_DEPTH, MIN_DEPTH, "K after a refused write");
    expect_register(ADDR_STATUS, 32'h4, "k_refused after a write of R");
    write_depth(1);
    expect_register(ADDR_DEPTH, MIN_DEPTH, "K after a write of 1");
    write_depth(32'h0003_FFFF);
    expect_register(ADDR_DEPTH, 32'h0003_FFFF, "K at its maximum");
    expect_register(ADDR_STATUS, 0, "k_refused after the maximum K");
    write_depth(32'hFFFC_0100);
    expect_register(ADDR_DEPTH, 32'h100, "K above 262,143 keeps bits 17:0");

    // address bits 1:0 are ignored, and nothing answers outside the map
    write_depth(32'd300);
    write_register(ADDR_DEPTH | 32'h3, 32'd500);
    model_depth = 500;
    expect_register(ADDR_DEPTH | 32'h1, 500, "K through byte address 0x9");
    write_register(ADDR_SHIFT | 32'h2, 32'd7);
    expect_register(ADDR_SHIFT, 7, "SHIFT through byte address 0x12");
    write_gamma_beta(0, 16'sh1234, 16'sh0567);
    foreach (unmapped[index]) write_register(unmapped[index], 32'h0001_0077);
    for (int address_bit = 6; address_bit < 32; address_bit++)
      if (address_bit != 12) write_register(ADDR_DEPTH | (32'h1 << address_bit), 32'd100 + address_bit);
    expect_gamma_beta(0);
    expect_register(ADDR_DEPTH, 500, "K after writes outside the map");
    expect_register(ADDR_SHIFT, 7, "SHIFT after writes outside the map");
    expect_register(ADDR_BLOCKS, {16'h0, patterns[patterns.size() - 1][15:0]}, "BLOCKS after writes outside the map");
    foreach (unmapped[index]) expect_register(unmapped[index], 0, "unmapped address after a write");

    // gamma and beta: every slot of the first eight words of the 64x256
    // SRAM, and words on each address bit
    for (int column = 0; column < word_count; column++) write_gamma_beta(column, random_gamma(), random_beta());
    foreach (words[index]) write_gamma_beta(8 * words[index] + index, shortint'($urandom()), shortint'($urandom()));
    write_gamma_beta(MAX_WIDTH - 1, 16'sh7FFF, -16'sh8000);
    for (int column = 0; column < word_count; column += 3) expect_gamma_beta(column);
    foreach (words[index]) expect_gamma_beta(8 * words[index] + index);
    write_gamma_beta(8 * 5 + 5, -16'sh8000, 16'sh7FFF);
    expect_gamma_beta(8 * 5 + 5);
    expect_gamma_beta(8 * 5 + 4);
    expect_gamma_beta(8 * 5 + 6);
    expect_register(ADDR_GAMMA_BETA + 4 * (MAX_WIDTH - 1) + 3, {beta_model[MAX_WIDTH - 1], gamma_model[MAX_WIDTH - 1]},
                    "GAMMA_BETA through the last byte address");

    // a stop while idle does nothing, a start while busy is ignored,
    // and configuration written during a stream waits for the next one
    write_register(ADDR_CONTROL, STOP);
    s = steady_stream(24, 0, 2);
    s.mixed_data = 1'b1;
    s.res_gap = 30;
    s.feed_lead = 24;
    program_stream(s);
    write_depth(MIN_DEPTH - 2);
    prepare_stream(s);
    begin_stream(s);
    check_busy_midstream();
    expect_register(ADDR_RESULTS, 0, "RESULTS restarts at a start");
    write_register(ADDR_CONTROL, START);
    write_register(ADDR_CONTROL, 0);
    write_depth(77);
    write_register(ADDR_WIDTH, 2);
    write_register(ADDR_SHIFT, 30);
    write_register(ADDR_EPS, 12345);
    write_register(ADDR_BLOCKS, 9);
    check_stream_end(stream_passes);
    expect_register(ADDR_DEPTH, 77, "K written during the stream");
    expect_register(ADDR_WIDTH, 2, "WIDTH written during the stream");
    expect_register(ADDR_SHIFT, 30, "SHIFT written during the stream");
    expect_register(ADDR_EPS, 12345, "EPS written during the stream");
    expect_register(ADDR_BLOCKS, 9, "BLOCKS written during the stream");

    // BLOCKS = 0 restarts the counters and finishes at once
    write_register(ADDR_BLOCKS, 0);
    write_register(ADDR_CONTROL, START);
    repeat (20) @(negedge clk);
    expect_register(ADDR_STATUS, {29'h0, model_k_refused, 1'b1, 1'b0}, "STATUS after a start with BLOCKS = 0");
    expect_register(ADDR_STEPS, 0, "STEPS after a start with BLOCKS = 0");
    expect_register(ADDR_RESULTS, 0, "RESULTS after a start with BLOCKS = 0");
    expect_register(ADDR_STALLS, 0, "STALLS after a start with BLOCKS = 0");

    // start and stop together: a start while idle, a stop while busy
    s = steady_stream(64, 0, 2);
    s.mixed_data = 1'b1;
    program_stream(s);
    prepare_stream(s);
    start_word = START | STOP;
    begin_stream(s);
    stop_in_block(0, START | STOP);
    check_stream_end(stream_passes);
    expect_register(ADDR_BLOCKS, 2, "BLOCKS after a stop");

    // the next stream runs whole, the counters restart
    s = steady_stream(24, 0, 1);
    s.mixed_data = 1'b1;
    run_stream(s);
  endtask

  // from a random start: outputs in reset, reset values, one stream
  task automatic test_power_up();
    stream_t s;
    expect_register(ADDR_STATUS, 0, "STATUS after power-up");
    expect_register(ADDR_DEPTH, RESET_DEPTH, "K after power-up");
    expect_register(ADDR_WIDTH, RESET_WIDTH_CODE, "WIDTH after power-up");
    expect_register(ADDR_BLOCKS, RESET_BLOCKS, "BLOCKS after power-up");
    expect_register(ADDR_RESULTS, 0, "RESULTS after power-up");
    load_gamma_beta(64);
    s = random_stream(0, 1);
    s.depth = MIN_DEPTH;
    run_stream(s);
  endtask

  // resets in mid-traffic
  task automatic test_resets();
    stream_t s;
    scan_mode_resets();
    reset_edges();
    load_gamma_beta(64);

    // a compute reset alone ends the stream, the registers return to reset
    // values, and the first cycle after it takes a request and a transfer
    s = random_stream(0, 3);
    s.depth = 32;
    s.blocks = 3;
    program_stream(s);
    prepare_stream(s);
    begin_stream(s);
    while (results_taken < 40 && stream_busy()) @(negedge clk);
    if (!stream_busy()) fail("bench: the stream ended before the compute reset");
    @(posedge clk);
    #(period_ns * 0.61);
    s = random_stream(0, 2);
    s.act_gap = 0;
    s.weight_gap = 0;
    s.feed_lead = 0;
    fork
      compute_reset();
    join_none
    #(0.01);
    prepare_stream(s);
    wait (rst_n === 1'b1);
    reset_register_model();
    operand_ports_open = 1'b1;
    start_feeding();
    expect_register(ADDR_DEPTH, RESET_DEPTH, "K in the first access after a compute reset");
    expect_register(ADDR_STATUS, 0, "STATUS after a compute reset");
    expect_register(ADDR_RESULTS, 0, "RESULTS after a compute reset");
    expect_register(ADDR_STEPS, 0, "STEPS after a compute reset");
    expect_register(ADDR_WIDTH, RESET_WIDTH_CODE, "WIDTH after a compute reset");
    expect_register(ADDR_BLOCKS, RESET_BLOCKS, "BLOCKS after a compute reset");
    expect_gamma_beta(17);
    program_stream(s);
    begin_stream(s);
    check_stream_end(stream_passes);

    // a register reset alone leaves the stream alone
    s = random_stream(0, 2);
    program_stream(s);
    prepare_stream(s);
    begin_stream(s);
    repeat (100) @(negedge clk);
    fork
      begin
        logic [31:0] status;
        bit acked;
        reg_access(1'b0, ADDR_STATUS, 0, status, acked);
      end
      begin
        @(posedge reg_req);
        #(REG_PERIOD_NS * 1.3);
        register_reset();
      end
    join
    check_busy_midstream();
    check_counters_midstream();
    check_stream_end(stream_passes);

    // both resets together in mid-traffic
    s = random_stream(0, 3);
    s.depth = 40;
    s.blocks = 3;
    program_stream(s);
    prepare_stream(s);
    begin_stream(s);
    while (results_taken < 100 && stream_busy()) @(negedge clk);
    if (!stream_busy()) fail("bench: the stream ended before the resets");
    #(period_ns * 0.23);
    fork
      compute_reset();
      register_reset();
    join
    reset_register_model();
    operand_ports_open = 1'b1;
    expect_register(ADDR_STATUS, 0, "STATUS after both resets");
    expect_register(ADDR_DEPTH, RESET_DEPTH, "K after both resets");
    expect_register(ADDR_STALLS, 0, "STALLS after both resets");

    // Passes longer than a column block's drain and a sink that is always
    // ready let the normalize empty its result queue between the two row
    // blocks, so that busy is seen to last across that pause after a reset.
    s = random_stream(0, 2);
    s.feed_lead = 0;
    s.blocks = 2;
    s.depth = $urandom_range(PAIRS * ROWS + 4, PAIRS * ROWS + 40);
    s.res_gap = 0;
    run_stream(s);
  endtask

  // In scan_mode the reset synchronizers are bypassed and each pin resets
  // its domain itself: the outputs are 0 from the first edge of the domain's
  // clock after the pin falls, and the domain works from the first edge
  // after it rises.
  task automatic scan_mode_resets();
    int waited;
    write_depth(MIN_DEPTH + 7);
    write_register(ADDR_BLOCKS, 5);
    @(negedge clk);
    scan_mode = 1'b1;
    repeat (4) @(negedge clk);
    if (act_ready !== 1'b1 || wgt_ready !== 1'b1) fail("bench: the operand ports are not ready before the reset in scan_mode");

    // compute reset
    #(period_ns * 0.1);
    compute_reset_time = $realtime;
    rst_n = 1'b0;
    for (int edge_count = 1; edge_count <= COMPUTE_RESET_CYCLES; edge_count++) begin
      @(negedge clk);
      if (act_ready !== 1'b0 || wgt_ready !== 1'b0 || res_valid !== 1'b0)
        fail($sformatf("act_ready %b, wgt_ready %b, res_valid %b at edge %0d of clk after rst_n fell in scan_mode",
                       act_ready, wgt_ready, res_valid, edge_count));
    end
    #(period_ns * 0.1);
    rst_n = 1'b1;
    @(negedge clk);
    if (act_ready !== 1'b1 || wgt_ready !== 1'b1)
      fail($sformatf("act_ready %b, wgt_ready %b at the first edge of clk after rst_n rose in scan_mode", act_ready, wgt_ready));
    reset_register_model();
    operand_ports_open = 1'b1;
    expect_register(ADDR_DEPTH, RESET_DEPTH, "K after a compute reset in scan_mode");
    expect_register(ADDR_BLOCKS, RESET_BLOCKS, "BLOCKS after a compute reset in scan_mode");

    // register reset while reg_ack is 1; the host drops reg_req with it
    write_depth(MIN_DEPTH + 9);
    @(negedge reg_clk);
    reg_write = 1'b0;
    reg_addr = ADDR_STATUS;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < ACCESS_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b1) fail("no reg_ack for the read before the register reset in scan_mode");
    #(REG_PERIOD_NS * 0.1);
    register_reset_time = $realtime;
    reg_rst_n = 1'b0;
    for (int edge_count = 1; edge_count <= REGISTER_RESET_CYCLES; edge_count++) begin
      @(negedge reg_clk);
      if (reg_ack !== 1'b0) fail($sformatf("reg_ack is 1 at edge %0d of reg_clk after reg_rst_n fell in scan_mode", edge_count));
    end
    #(REG_PERIOD_NS * 0.1);
    reg_rst_n = 1'b1;
    expect_register(ADDR_DEPTH, MIN_DEPTH + 9, "K in the first access after a register reset in scan_mode");

    // back to functional operation once both synchronizers have released
    repeat (8) @(negedge reg_clk);
    scan_mode = 1'b0;
    expect_register(ADDR_STATUS, 0, "STATUS after scan_mode");
  endtask

  // Each reset asserted at each phase of a register read and write.
  // kind 0: rst_n alone, 1: reg_rst_n alone, 2: both
  int sweep_cases = 0;

  task automatic handshake_case(int kind, bit write, real delay_ns);
    logic [31:0] rdata;
    logic [31:0] readback;
    bit acked;
    int old_depth = 100 + sweep_cases % 50;
    int written = 1000 + sweep_cases;
    realtime reset_time;
    realtime request_at;
    bit ack_at_reset;
    bit req_unseen;
    bit after_ack;
    sweep_cases++;

    write_depth(old_depth);
    reset_time = 0;
    fork
      reg_access(write, ADDR_DEPTH, written, rdata, acked);
      begin
        @(posedge reg_req);
        request_at = $realtime;
        #(delay_ns);
        reset_time = $realtime;
        ack_at_reset = reg_ack;
        if (kind == 0) compute_reset();
        else if (kind == 1) register_reset();
        else fork
          compute_reset();
          register_reset();
        join
      end
    join
    wait (rst_n && reg_rst_n);
    req_unseen = reset_time < request_at + REG_PERIOD_NS / 2.0;
    after_ack = acked && reset_time > ack_time;

    // the first access after the reset
    read_register(ADDR_DEPTH, readback);

    if (kind == 0) begin
      if (!acked) fail($sformatf("access not completed across a compute reset %.2f ns into it", delay_ns));
      if (write) begin
        if (req_unseen && readback != written)
          fail($sformatf("write before the compute reset (%.2f ns) left K at %0d", delay_ns, readback));
        else if (after_ack && readback != RESET_DEPTH)
          fail($sformatf("write acknowledged before the compute reset (%.2f ns) left K at %0d", delay_ns, readback));
        else if (readback != written && readback != RESET_DEPTH)
          fail($sformatf("K is %0d after a write across a compute reset (%.2f ns)", readback, delay_ns));
      end else begin
        if (req_unseen && rdata != RESET_DEPTH)
          fail($sformatf("read before the compute reset (%.2f ns) returned %0d", delay_ns, rdata));
        else if (after_ack && rdata != old_depth)
          fail($sformatf("read acknowledged before the compute reset (%.2f ns) returned %0d", delay_ns, rdata));
        else if (rdata != old_depth && rdata != RESET_DEPTH)
          fail($sformatf("read across a compute reset (%.2f ns) returned %0d", delay_ns, rdata));
        if (readback != RESET_DEPTH) fail($sformatf("K is %0d after a compute reset", readback));
      end
    end else if (kind == 1) begin
      if (write) begin
        if (req_unseen && readback != old_depth)
          fail($sformatf("write lost to a register reset (%.2f ns) still set K to %0d", delay_ns, readback));
        else if ((ack_at_reset || after_ack) && readback != written)
          fail($sformatf("write acknowledged before a register reset (%.2f ns) left K at %0d", delay_ns, readback));
        else if (readback != old_depth && readback != written)
          fail($sformatf("K is %0d after a write abandoned by a register reset (%.2f ns)", readback, delay_ns));
      end else if (readback != old_depth)
        fail($sformatf("K is %0d after a read abandoned by a register reset", readback));
    end else begin
      if (readback != RESET_DEPTH && !(write && readback == written && !req_unseen))
        fail($sformatf("K is %0d after both resets %.2f ns into a %s", readback, delay_ns, write ? "write" : "read"));
    end
    model_depth = int'(readback);
  endtask

  // A GAMMA_BETA write waits for the memory, and the memory keeps its
  // contents through a compute reset, so the write is whole after it.
  task automatic gamma_beta_case(int kind, real delay_ns);
    logic [31:0] rdata;
    logic [31:0] readback;
    bit acked;
    int column = 8 * (sweep_cases % AFFINE_WORDS) + sweep_cases % 8;
    logic [31:0] old_word = {16'(sweep_cases), 16'(~sweep_cases)};
    logic [31:0] new_word = {16'(3 * sweep_cases + 1), 16'(5 * sweep_cases)};
    realtime reset_time;
    realtime request_at;
    bit ack_at_reset;
    bit req_unseen;
    bit after_ack;
    sweep_cases++;

    write_register(ADDR_GAMMA_BETA + 4 * column, old_word);
    reset_time = 0;
    fork
      reg_access(1'b1, ADDR_GAMMA_BETA + 4 * column, new_word, rdata, acked);
      begin
        @(posedge reg_req);
        request_at = $realtime;
        #(delay_ns);
        reset_time = $realtime;
        ack_at_reset = reg_ack;
        if (kind == 0) compute_reset();
        else register_reset();
      end
    join
    wait (rst_n && reg_rst_n);
    req_unseen = reset_time < request_at + REG_PERIOD_NS / 2.0;
    after_ack = acked && reset_time > ack_time;
    read_register(ADDR_GAMMA_BETA + 4 * column, readback);

    if (kind == 0 && readback != new_word)
      fail($sformatf("GAMMA_BETA column %0d reads %08h after a write across a compute reset (%.2f ns), not %08h",
                     column, readback, delay_ns, new_word));
    if (kind == 1 && req_unseen && readback != old_word)
      fail($sformatf("GAMMA_BETA write lost to a register reset (%.2f ns) still reached column %0d", delay_ns, column));
    else if (kind == 1 && (ack_at_reset || after_ack) && readback != new_word)
      fail($sformatf("GAMMA_BETA write acknowledged before a register reset (%.2f ns) reads %08h", delay_ns, readback));
    else if (kind == 1 && readback != old_word && readback != new_word)
      fail($sformatf("GAMMA_BETA column %0d reads %08h after a write abandoned by a register reset", column, readback));
    if (kind == 0) model_depth = RESET_DEPTH;
  endtask

  // A start performed by the compute side, then a compute reset before the
  // register side has seen the acknowledge: the access completes and is not
  // performed again after the reset, so no run follows it. The operand
  // queues are filled first, so that act_ready rises again only once the
  // start has been performed.
  int window_cases = 0;

  task automatic start_reset_case(real delay_ns);
    stream_t s = steady_stream(32, 0, 1);
    logic [31:0] rdata;
    bit acked;
    bit ack_at_reset;
    bit performed;
    program_stream(s);
    prepare_stream(s);
    stream_running = 1'b1;
    start_feeding();
    while (act_taken < QUEUE_DEPTH || act_ready) @(negedge clk);
    fork
      reg_access(1'b1, ADDR_CONTROL, START, rdata, acked);
      begin
        @(posedge reg_req);
        performed = 1'b0;
        fork
          begin
            wait (act_ready === 1'b1);
            performed = 1'b1;
          end
          begin
            wait (reg_ack === 1'b1);
          end
        join_any
        disable fork;
        #(delay_ns);
        ack_at_reset = reg_ack;
        compute_reset();
      end
    join
    wait (rst_n && reg_rst_n);
    reset_register_model();
    operand_ports_open = 1'b1;
    if (!acked) fail($sformatf("start %.2f ns after it was performed not acknowledged across a compute reset", delay_ns));
    if (performed && !ack_at_reset) begin
      window_cases++;
      expect_register(ADDR_STATUS, 0, $sformatf("STATUS after a compute reset %.2f ns after a start was performed", delay_ns));
    end
  endtask

  // A compute reset at a delay after reg_req rises, as the start is being
  // performed: the access completes, and the register port's assertion
  // performed_once holds. Whether the start took effect before the reset
  // cannot be seen at the ports, so STATUS is only checked to be consistent.
  task automatic start_request_reset_case(real delay_ns);
    stream_t s = steady_stream(32, 0, 1);
    logic [31:0] rdata;
    logic [31:0] status;
    bit acked;
    program_stream(s);
    fork
      reg_access(1'b1, ADDR_CONTROL, START, rdata, acked);
      begin
        @(posedge reg_req);
        #(delay_ns);
        compute_reset();
      end
    join
    wait (rst_n && reg_rst_n);
    reset_register_model();
    operand_ports_open = 1'b1;
    if (!acked) fail($sformatf("start not acknowledged across a compute reset %.2f ns after reg_req", delay_ns));
    read_register(ADDR_STATUS, status);
    if (status !== 0 && status !== 1)
      fail($sformatf("STATUS %08h after a start across a compute reset %.2f ns after reg_req", status, delay_ns));
    // a start performed after the reset leaves a stream that waits for
    // operands, which a second reset ends
    if (status === 1) begin
      compute_reset();
      reset_register_model();
    end
  endtask

  // With operands always valid and a sink always ready, a stream of K >= 256
  // takes a transfer on each port in every cycle, the trailing ones included,
  // so the P x K + 31 transfers of both ports fill exactly as many cycles.
  task automatic check_full_rate();
    longint cycles = last_operand_cycle - first_operand_cycle + 1;
    if (cycles != feed_total)
      fail($sformatf("the operand ports took %0d transfers each in %0d cycles, not in %0d", feed_total, cycles, feed_total));
  endtask

  // stops at the end of a row block

  // The feeders stop after the transfers of row block 0, and a stop is
  // written once the steps have used every queued transfer. Row block 1 has
  // then not begun, so the stream ends after row block 0.
  task automatic stop_at_block_start();
    stream_t s = steady_stream(MIN_DEPTH, 0, 3);
    int per_block = width_columns(s.width_code) / COLS * s.depth;
    int waited = 0;
    logic [31:0] steps = '0;

    s.mixed_data = 1'b1;
    program_stream(s);
    prepare_stream(s);
    act_hold_at = per_block;
    weight_hold_at = per_block;
    begin_stream(s);
    while (stream_running && (act_taken < per_block || weight_taken < per_block) && waited < PROGRESS_LIMIT) begin
      @(negedge clk);
      waited++;
    end

    // the queues are empty once STEPS has reached the end of row block 0
    for (int reads = 0; reads < 4 && steps != per_block; reads++) read_register(ADDR_STEPS, steps);
    if (act_taken != per_block || weight_taken != per_block || steps != per_block)
      fail($sformatf("bench: %0d activation and %0d weight transfers taken and STEPS %0d before the stop at row block 1",
                     act_taken, weight_taken, steps));

    write_register(ADDR_CONTROL, STOP);
    check_busy_midstream();
    act_hold_at = -1;
    weight_hold_at = -1;
    feed_total = per_block + TRAILING;
    while (expected.size() > stream_width * ROWS / 2 - results_taken) void'(expected.pop_back());
    results_total = stream_width * ROWS / 2;
    stream_passes = stream_width / COLS;
    check_stream_end(stream_passes);
    expect_register(ADDR_BLOCKS, s.blocks, "BLOCKS after a stop at the start of row block 1");
  endtask

  // With the nominal clocks the stop meets row block 0's last four
  // transfers at leads of 7 to 10 edges of clk after the edge of reg_clk
  // that samples the request.
  localparam int LAST_STEPS_LEAD_FIRST = 7;
  localparam int LAST_STEPS_LEAD_LAST = 10;

  // Row block 0's last four transfers are held until `lead` edges of clk
  // after the stop request is sampled, and then come one a cycle on both
  // ports, each just ahead of its step, so that neither queue holds more
  // than the current row block. Row block 1's transfers are held until the
  // stop has been acknowledged, so the stream keeps row block 0 alone
  // wherever the stop lands.
  task automatic stop_in_last_steps(int lead);
    int per_block = stream_width / COLS * stream_depth;
    int waited = 0;
    logic [31:0] steps;

    act_hold_at = per_block - 4;
    weight_hold_at = per_block - 4;
    while (stream_running && (act_taken < per_block - 4 || weight_taken < per_block - 4) && waited < PROGRESS_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    read_register(ADDR_STEPS, steps);
    if (act_taken != per_block - 4 || weight_taken != per_block - 4 || steps != per_block - 4)
      fail($sformatf("bench: %0d activation and %0d weight transfers taken and STEPS %0d before the stop in the last steps",
                     act_taken, weight_taken, steps));

    fork
      write_register(ADDR_CONTROL, STOP);
      begin
        @(posedge reg_req);
        @(posedge reg_clk);
        repeat (lead) @(posedge clk);
        act_hold_at = per_block;
        weight_hold_at = per_block;
      end
    join
    act_hold_at = -1;
    weight_hold_at = -1;
    feed_total = per_block + TRAILING;
    while (expected.size() > stream_width * ROWS / 2 - results_taken) void'(expected.pop_back());
    results_total = stream_width * ROWS / 2;
    stream_passes = stream_width / COLS;
  endtask

  task automatic stops_at_block_end();
    stream_t s = steady_stream(MIN_DEPTH, 0, 2);
    stop_at_block_start();
    s.mixed_data = 1'b1;
    program_stream(s);
    for (int lead = LAST_STEPS_LEAD_FIRST; lead <= LAST_STEPS_LEAD_LAST; lead++) begin
      prepare_stream(s);
      begin_stream(s);
      stop_in_last_steps(lead);
      check_stream_end(stream_passes);
    end
  endtask

  // reset edges in functional operation
  // Each reset pin falls and rises 0.3 of a period before a rising edge of
  // its clock, far from the first stage's setup window, so the reset takes
  // effect at exactly the third edge and the domain works again from
  // exactly the fifth.
  localparam int RESET_TAKEN_EDGE = 3;

  task automatic reset_edges();
    int waited;

    // compute reset, from open operand ports
    @(negedge clk);
    if (act_ready !== 1'b1 || wgt_ready !== 1'b1) fail("bench: the operand ports are not ready before the compute reset");
    #(period_ns * 0.2);
    compute_reset_time = $realtime;
    rst_n = 1'b0;
    for (int edge_count = 1; edge_count <= COMPUTE_RESET_CYCLES; edge_count++) begin
      @(negedge clk);
      if (act_ready !== 1'(edge_count < RESET_TAKEN_EDGE) || wgt_ready !== 1'(edge_count < RESET_TAKEN_EDGE))
        fail($sformatf("act_ready %b, wgt_ready %b at edge %0d of clk after rst_n fell", act_ready, wgt_ready, edge_count));
    end
    #(period_ns * 0.2);
    rst_n = 1'b1;
    for (int edge_count = 1; edge_count <= RELEASE_EDGES + 1; edge_count++) begin
      @(negedge clk);
      if (act_ready !== 1'(edge_count > RELEASE_EDGES) || wgt_ready !== 1'(edge_count > RELEASE_EDGES))
        fail($sformatf("act_ready %b, wgt_ready %b at edge %0d of clk after rst_n rose", act_ready, wgt_ready, edge_count));
    end
    reset_register_model();
    operand_ports_open = 1'b1;

    // register reset while a read holds reg_ack at 1
    @(negedge reg_clk);
    reg_write = 1'b0;
    reg_addr = ADDR_DEPTH;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < ACCESS_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b1) fail("no reg_ack for the read before the register reset");
    #(REG_PERIOD_NS * 0.2);
    request_through_reset = 1'b1;
    register_reset_time = $realtime;
    reg_rst_n = 1'b0;
    for (int edge_count = 1; edge_count <= REGISTER_RESET_CYCLES; edge_count++) begin
      @(negedge reg_clk);
      if (reg_ack !== 1'(edge_count < RESET_TAKEN_EDGE))
        fail($sformatf("reg_ack is %b at edge %0d of reg_clk after reg_rst_n fell", reg_ack, edge_count));
      if (edge_count == RESET_TAKEN_EDGE) reg_req = 1'b0;
    end
    request_through_reset = 1'b0;
    #(REG_PERIOD_NS * 0.2);
    reg_rst_n = 1'b1;

    // A read raised at the first falling edge is sampled at the fifth rising
    // edge, and reg_ack follows as after any other request.
    for (int edge_count = 1; edge_count <= RELEASE_EDGES + ACK_RISE_EDGES; edge_count++) begin
      @(negedge reg_clk);
      if (edge_count == 1) reg_req = 1'b1;
      if (reg_ack !== 1'(edge_count == RELEASE_EDGES + ACK_RISE_EDGES))
        fail($sformatf("reg_ack is %b at edge %0d of reg_clk after reg_rst_n rose, with reg_req raised after edge 1",
                       reg_ack, edge_count));
    end
    if (reg_ack === 1'b1 && reg_rdata !== model_depth)
      fail($sformatf("K reads %0d after a register reset, not %0d", reg_rdata, model_depth));
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACCESS_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
  endtask

  // After the long stall of stall_in_column_block, row block 2 drains into
  // buffer 0 while the reader is on row block 0, four column blocks ahead,
  // so that both use the same SRAM. Words are read and written every four
  // cycles, and each stall of 17 cycles at the start of column blocks 5 to
  // 7 moves the reads one cycle further against the writes. Whatever phase
  // the long stall left, a read thus delays the write of the last word of
  // one of column blocks 0 to 3 until the next column block's first value
  // has arrived.
  localparam int PHASE_STALL_CYCLES = 17;

  task automatic step_read_phase();
    while (stream_running && stall_left == 0) @(negedge clk);
    stall_cycles = PHASE_STALL_CYCLES;
    stall_at = 5 * PAIRS * ROWS;
    stall_points = '{6 * PAIRS * ROWS, 7 * PAIRS * ROWS};
  endtask

  // Both feeders pause after `taken` transfers of row block 1 until the
  // array has used every transfer, so that both queues are empty when the
  // stop is written. Row block 1 is kept if any of its transfers was
  // accepted, and the stream ends before it otherwise.
  localparam int PAUSE_AFTER_STOP = 100;

  task automatic stop_in_pause(int taken);
    stream_t s = steady_stream(MIN_DEPTH, 0, 3);
    int per_block;
    int kept;
    int reads = 0;
    logic [31:0] steps;
    s.mixed_data = 1'b1;
    program_stream(s);
    prepare_stream(s);
    per_block = stream_width / COLS * stream_depth;
    kept = taken > 0 ? 2 : 1;
    act_hold_at = per_block + taken;
    weight_hold_at = per_block + taken;
    begin_stream(s);

    // the pause
    do begin
      read_register(ADDR_STEPS, steps);
      reads++;
    end while (stream_running && steps != per_block + taken && reads < 100);
    if (steps != per_block + taken)
      fail($sformatf("bench: STEPS is %0d in the pause at transfer %0d", steps, per_block + taken));
    write_register(ADDR_CONTROL, STOP);
    repeat (PAUSE_AFTER_STOP) @(negedge clk);

    feed_total = kept * per_block + TRAILING;
    while (expected.size() > kept * stream_width * ROWS / 2 - results_taken) void'(expected.pop_back());
    results_total = kept * stream_width * ROWS / 2;
    stream_passes = kept * stream_width / COLS;
    act_hold_at = -1;
    weight_hold_at = -1;
    check_stream_end(stream_passes);
  endtask

  // Operands built for chosen values. Each pass begins with 2 x ROWS steps
  // in which row r alone has an activation, 16 at step r and 1 at step
  // ROWS + r, so that its weights there set each accumulator of the row to
  // a chosen value. Triples of full-range products that sum to 0 follow,
  // one activation on three weights or one weight on three activations, so
  // that every element multiplies varied operands and still ends exact.
  // Pairs such as a x w and a x -w are avoided because many wrong products
  // cancel in them.
  localparam int SET_STEPS = 2 * ROWS;

  function automatic void draw_triple(output int first, output int second, output int third);
    do begin
      first = $urandom_range(0, 255) - 128;
      second = $urandom_range(0, 255) - 128;
    end while (first + second < -127 || first + second > 128);
    third = -(first + second);
  endfunction

  // values[row * COLS + column] of pass `pass`, each within -1900 to 1900
  function automatic void set_pass_values(int pass, int depth, const ref int values[]);
    int first_step = pass * depth;
    int triples = (depth - SET_STEPS) / 3;
    int operand[3];

    // value steps
    for (int k = 0; k < SET_STEPS; k++)
      for (int row = 0; row < row_count; row++) given_act[(first_step + k) * ROWS + row] = 8'sd0;
    for (int row = 0; row < row_count; row++) begin
      given_act[(first_step + row) * ROWS + row] = 8'sd16;
      given_act[(first_step + ROWS + row) * ROWS + row] = 8'sd1;
      for (int column = 0; column < column_count; column++) begin
        int value = values[row * COLS + column];
        int low = (value & 15) + 16 * $urandom_range(0, 15) - 128;
        given_weight[(first_step + row) * COLS + column] = byte'((value - low) / 16);
        given_weight[(first_step + ROWS + row) * COLS + column] = byte'(low);
      end
    end

    // triples
    for (int triple = 0; triple < triples; triple++) begin
      int step = first_step + SET_STEPS + 3 * triple;
      for (int row = 0; row < row_count; row++) begin
        int shared = $urandom_range(0, 255) - 128;
        if (triple % 2 == 0) operand = '{shared, shared, shared};
        else draw_triple(operand[0], operand[1], operand[2]);
        for (int index = 0; index < 3; index++) given_act[(step + index) * ROWS + row] = byte'(operand[index]);
      end
      for (int column = 0; column < column_count; column++) begin
        int shared = $urandom_range(0, 255) - 128;
        if (triple % 2 == 1) operand = '{shared, shared, shared};
        else draw_triple(operand[0], operand[1], operand[2]);
        for (int index = 0; index < 3; index++) given_weight[(step + index) * COLS + column] = byte'(operand[index]);
      end
    end
  endfunction

  // values[(block x ROWS + row) x width + column] for every pass of the stream
  function automatic void set_stream_values(stream_t s, const ref int values[]);
    int width = width_columns(s.width_code);
    int passes = s.blocks * width / COLS;
    int pass_values[] = new[ROWS * COLS];
    given_act = new[passes * s.depth * ROWS];
    given_weight = new[passes * s.depth * COLS];
    for (int pass = 0; pass < passes; pass++) begin
      int block = pass / (width / COLS);
      int first_column = (pass % (width / COLS)) * COLS;
      for (int row = 0; row < row_count; row++)
        for (int column = 0; column < column_count; column++)
          pass_values[row * COLS + column] = values[(block * ROWS + row) * width + first_column + column];
      set_pass_values(pass, s.depth, pass_values);
    end
    operands_given = 1'b1;
  endfunction

  function automatic void shuffle(ref int order[]);
    for (int index = order.size() - 1; index > 0; index--) begin
      int other = $urandom_range(0, index);
      int held = order[index];
      order[index] = order[other];
      order[other] = held;
    end
  endfunction

  // Every result of this stream changes when its own accumulator changes by
  // one. SHIFT is 0, and each row holds the same 64 values, at most 17 from
  // a mean of its own, in an order of its own, so that every row has an rstd
  // near 1/10, which gamma 16.0 makes a slope of about 1.6 results per unit
  // of x. A wrong product in any element, in any of the four values that it
  // gives, therefore shows at its own result. The gamma and beta of the rstd
  // edges serve here too, which saves 64 register writes.
  localparam int RESOLUTION_TRIPLES = 72;

  task automatic test_accumulator_resolution();
    stream_t s = steady_stream(SET_STEPS + 3 * RESOLUTION_TRIPLES, 0, 2);
    int width = width_columns(s.width_code);
    int values[] = new[s.blocks * ROWS * width];
    int order[] = new[width];
    int unresolved = 0;
    s.shift = 0;

    for (int column = 0; column < width; column++)
      if (gamma_model[column] != 16'sd4096 || beta_model[column] < -512 || beta_model[column] > 512)
        write_gamma_beta(column, 16'sd4096, 16'sd0);

    for (int block = 0; block < s.blocks; block++)
      for (int row = 0; row < row_count; row++) begin
        int mean = $urandom_range(0, 3600) - 1800;
        foreach (order[column]) order[column] = column;
        shuffle(order);
        foreach (order[column]) values[(block * ROWS + row) * width + column] = mean + (2 * order[column] - 63) * 11 / 40;
      end
    set_stream_values(s, values);
    program_stream(s);
    prepare_stream(s);

    // each result moves with its own x
    for (int block = 0; block < s.blocks; block++)
      for (int row = 0; row < row_count; row++) begin
        int first = (block * ROWS + row) * width;
        row_stats_t own = stream_stats[block * ROWS + row];
        for (int column = 0; column < width; column++) begin
          longint x = stream_values[first + column];
          byte result = normalize(shortint'(x), own, gamma_model[column], beta_model[column]);
          for (int delta = -1; delta <= 1; delta += 2) begin
            row_stats_t moved = row_statistics(own.sum + delta, own.sumsq + 2 * delta * x + 1, width, s.eps);
            if (normalize(shortint'(x + delta), moved, gamma_model[column], beta_model[column]) == result) unresolved++;
          end
        end
      end
    if (unresolved > 0) fail($sformatf("bench: %0d changes of one in x do not move their result", unresolved));

    begin_stream(s);
    check_stream_end(stream_passes);
  endtask

  // Rows whose rstd lies at an edge of the Newton step. 48 rows, one for
  // each table index, show an rstd one LSB low, and 16 more, at every third
  // index, show it one LSB high. Each row holds one outlier D above values
  // that are 0, 1 or -1 from a base, so that 64 x sumsq - sum^2 is exactly
  // the chosen mantissa mq (e = 10). The mantissa is the one of its table
  // index whose t = mq x y0^2 / 2^30 lies nearest below its next integer
  // (or above its last, for one LSB high), among those where that step in t
  // also moves m1. Gamma is 16.0 in every column, and the outlier's beta
  // (-2 to 0) puts its y on a tie of the output rounding near 120, so that
  // a change of one in its z changes its result.
  localparam int EDGE_ROWS = 64;
  localparam int EDGE_LOW_ROWS = 48;

  task automatic test_rsqrt_edges();
    stream_t s = steady_stream(SET_STEPS, 0, EDGE_ROWS / ROWS);
    int width = width_columns(s.width_code);
    int values[] = new[s.blocks * ROWS * width];
    int shape[int];
    int chosen[EDGE_ROWS];
    bit step_down[EDGE_ROWS];
    int order[] = new[width - 1];
    int missed = 0;
    s.shift = 0;
    s.eps = 0;

    // outlier D with n_plus values of 1 and n_minus of -1, by 64 x sumsq - sum^2
    for (int outlier = 16; outlier <= 32; outlier++)
      for (int n_minus = 0; n_minus < width; n_minus++)
        for (int n_plus = 0; n_plus + n_minus < width; n_plus++) begin
          int spread = 64 * (outlier * outlier + n_plus + n_minus) - (outlier + n_plus - n_minus) ** 2;
          if (spread >= 16384 && spread < 65536) shape[spread] = (outlier << 12) | (n_plus << 6) | n_minus;
        end

    // mantissa of each row
    for (int target = 0; target < EDGE_ROWS; target++) begin
      int index = target < EDGE_LOW_ROWS ? 16 + target : 16 + 3 * (target - EDGE_LOW_ROWS);
      bit down = target < EDGE_LOW_ROWS;
      longint best = -1;
      chosen[target] = -1;
      for (int mq = index * 1024; mq < index * 1024 + 1024; mq++) begin
        longint y0 = rsqrt_table(index);
        longint product = mq * y0 * y0;
        longint fraction = product & ((64'sd1 << 30) - 1);
        longint h = 3 * (64'sd1 << 14) - (product >>> 30);
        longint m1_rest = (y0 * h) & 32767;
        longint score = down ? fraction : (64'sd1 << 30) - fraction;
        int m1;
        int e;
        int outlier;
        longint d;
        if (!shape.exists(mq)) continue;
        if (down ? m1_rest >= y0 : m1_rest < 32768 - y0) continue;
        reciprocal_sqrt(longint'(mq) <<< 6, m1, e);
        outlier = shape[mq] >> 12;
        d = 512 * outlier - 8 * (outlier + ((shape[mq] >> 6) & 63) - (shape[mq] & 63));
        if (((d * m1) >>> 13) == ((d * (down ? m1 - 1 : m1 + 1)) >>> 13)) continue;
        if (score > best) begin
          best = score;
          chosen[target] = mq;
        end
      end
      step_down[target] = down;
      if (chosen[target] < 0) fail($sformatf("bench: no row shape for table index %0d", index));
    end

    // rows: target t is row t % 16 of row block t / 16, its outlier in column t
    for (int target = 0; target < EDGE_ROWS; target++) begin
      int first = target * width;
      int base = $urandom_range(0, 3000) - 1500;
      int code = chosen[target] < 0 ? 0 : shape[chosen[target]];
      int n_plus = (code >> 6) & 63;
      int n_minus = code & 63;
      foreach (order[index]) order[index] = index < target ? index : index + 1;
      shuffle(order);
      for (int column = 0; column < width; column++) values[first + column] = base;
      values[first + target] = base + (code >> 12);
      for (int index = 0; index < n_plus + n_minus; index++) values[first + order[index]] += index < n_plus ? 1 : -1;
    end

    // the outlier of each column on a rounding tie
    for (int target = 0; target < EDGE_ROWS; target++) begin
      int first = target * width;
      longint sum = 0;
      longint sumsq = 0;
      row_stats_t stats;
      longint z;
      int level;
      for (int column = 0; column < width; column++) begin
        sum += values[first + column];
        sumsq += longint'(values[first + column]) * values[first + column];
      end
      stats = row_statistics(sum, sumsq, width, s.eps);
      z = saturate(((longint'(values[first + target]) <<< 9) - stats.mean_q9) * stats.m1 >>> (3 + stats.e), 20);
      level = int'((z - 128) >>> 8);
      if (level[0] != step_down[target]) level--;
      write_gamma_beta(target, 16'sd4096, shortint'(256 * level + 128 - z));
    end

    set_stream_values(s, values);
    program_stream(s);
    prepare_stream(s);

    // an m1 one LSB off moves each outlier's result
    for (int target = 0; target < EDGE_ROWS; target++) begin
      row_stats_t moved = stream_stats[target];
      longint x = stream_values[target * width + target];
      byte result = normalize(shortint'(x), moved, gamma_model[target], beta_model[target]);
      moved.m1 += step_down[target] ? -1 : 1;
      if (normalize(shortint'(x), moved, gamma_model[target], beta_model[target]) == result) missed++;
    end
    if (missed > 0) fail($sformatf("bench: %0d of %0d rows do not show an m1 one LSB off", missed, EDGE_ROWS));

    begin_stream(s);
    check_stream_end(stream_passes);
  endtask

  // The delays step through the handshake at a pitch that shares no
  // multiple with either clock, so each case meets both at a new phase.
  task automatic test_handshake();
    load_gamma_beta(64);
    for (real delay = 0.07; delay < 9.0; delay += 0.61)
      start_reset_case(delay);
    // resets from before the start is performed until reg_ack rises
    for (real delay = 6.5; delay < 16.0; delay += 0.37)
      start_request_reset_case(delay);
    if (window_cases < 4)
      fail($sformatf("bench: only %0d compute resets fell between a start and its reg_ack", window_cases));
    for (int kind = 0; kind < 3; kind++)
      for (int write = 0; write < 2; write++)
        for (real delay = 0.13; delay < 38.0; delay += (kind == 2 ? 6.11 : 2.91))
          handshake_case(kind, write[0], delay);
    for (int kind = 0; kind < 2; kind++)
      for (real delay = 0.29; delay < 52.0; delay += 4.37)
        gamma_beta_case(kind, delay);
    $display("%0d resets across register accesses, %0d of them after a start was performed and before reg_ack", sweep_cases + window_cases, window_cases);
  endtask

  // watchdog
  initial begin
    #(1.0e6);
    fail("watchdog: the run did not finish");
    finish_bench();
  end

  initial begin
    int seed;
    gamma_model = new[MAX_WIDTH];
    beta_model = new[MAX_WIDTH];
    foreach (gamma_beta_written[column]) gamma_beta_written[column] = 1'b0;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";

    // Both resets fall just after time 0, so that the reset synchronizers
    // see an asserting edge whatever state the design starts in. The
    // design's assertions speak of a design that has been reset, so they
    // are off until the resets have taken effect.
    $assertoff;
    #(0.1);
    power_up();
    $asserton;
    powered_up = 1'b1;

    case (test_name)
      "workload": begin
        stall_in_column_block();
        test_steady(3, 4);
      end
      "w64": begin
        test_steady(0, 17);
        stall_to_full_buffers();
        stall_after_block_read();
      end
      "depth": begin
        test_depth();
        test_rsqrt_edges();
        test_accumulator_resolution();
      end
      "random": test_random();
      "registers": test_registers();
      "resets": test_resets();
      "power_up": test_power_up();
      "handshake": test_handshake();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (20) @(negedge clk);
    finish_bench();
  end

endmodule
