module gemm_registers (
  input  logic        clk,
  input  logic        rst_n,

  // commands from the register port
  input  logic        cmd_valid,
  input  logic        cmd_write,
  input  logic [31:0] cmd_addr,
  input  logic [31:0] cmd_wdata,
  output logic        cmd_done,
  output logic [31:0] cmd_rdata,

  // activity
  input  logic        step_taken,
  input  logic        res_transfer,
  input  logic        stream_done,

  // stream configuration
  output logic [17:0] cfg_k,
  output logic [1:0]  cfg_width,
  output logic [4:0]  cfg_shift,
  output logic [15:0] cfg_eps,
  output logic [15:0] cfg_blocks,
  output logic        stream_start,
  output logic        stream_stop,
  output logic        busy,

  // gamma and beta access
  output logic        gb_req,
  output logic        gb_write,
  output logic [8:0]  gb_column,
  output logic [31:0] gb_wdata,
  input  logic        gb_done,
  input  logic [31:0] gb_rdata
);

  // decoded register selects
  localparam int CONTROL = 0;
  localparam int STATUS = 1;
  localparam int K = 2;
  localparam int WIDTH = 3;
  localparam int SHIFT = 4;
  localparam int EPS = 5;
  localparam int BLOCKS = 6;
  localparam int STEPS = 7;
  localparam int RESULTS = 8;
  localparam int STALLS = 9;
  localparam int SELECTS = 10;

  // Passes shorter than (ROWS + COLS) / 2 let a third copy wave reach pair 0
  // before the first wave's later pairs have drained, and the array deadlocks.
  localparam logic [17:0] K_MIN = 18'((gemm_pkg::ROWS + gemm_pkg::COLS) / 2);

  logic        register_select;
  logic        window_select;
  logic [SELECTS-1:0] register_decode;

  // decoded command
  logic        command_valid;
  logic        command_write;
  logic        command_window;
  logic [SELECTS-1:0] command_register;

  logic        register_write;
  logic        control_write;
  logic        k_refuse;
  logic        start_accept;
  logic        stream_begin;

  logic [17:0] k_value;
  logic [1:0]  width_code;
  logic [4:0]  shift_amount;
  logic [15:0] eps_value;
  logic [15:0] block_count;

  logic        done;
  logic        k_refused;

  logic [31:0] steps;
  logic [31:0] results;
  logic [31:0] stalls;
  logic [32:0] steps_next;
  logic [32:0] results_next;
  logic [32:0] stalls_next;

  logic [31:0] read_value;

  // address decode
  // Every address bit is decoded, so that no register appears twice. The
  // decode takes a cycle of its own to keep it apart from the read select.
  // The register port holds cmd_write, cmd_addr and cmd_wdata from cmd_valid
  // until cmd_done, so they are used again in the cycle after the decode.
  assign register_select = cmd_addr[31:6] == 26'd0;
  assign window_select = cmd_addr[31:11] == 21'd2;

  // register map, by word address
  always_comb begin
    register_decode = '0;
    case (cmd_addr[5:2])
      4'h0: register_decode[CONTROL] = register_select;
      4'h1: register_decode[STATUS] = register_select;
      4'h2: register_decode[K] = register_select;
      4'h3: register_decode[WIDTH] = register_select;
      4'h4: register_decode[SHIFT] = register_select;
      4'h5: register_decode[EPS] = register_select;
      4'h6: register_decode[BLOCKS] = register_select;
      4'h8: register_decode[STEPS] = register_select;
      4'h9: register_decode[RESULTS] = register_select;
      4'hA: register_decode[STALLS] = register_select;
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= cmd_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_valid) begin
      command_write <= cmd_write;
      command_window <= window_select;
      command_register <= register_decode;
    end
  end

  assign register_write = command_valid && command_write;
  assign control_write = register_write && command_register[CONTROL];

  // The refusal looks at the bits that would be kept, so that K never holds a
  // depth at which the array deadlocks, whatever the upper bits are.
  assign k_refuse = cmd_wdata[17:0] < K_MIN;

  // A start while busy is ignored. A start with no row blocks only sets done.
  assign start_accept = control_write && cmd_wdata[0] && !busy;
  assign stream_begin = start_accept && block_count != 16'd0;

  // programmed configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      k_value <= 18'd256;
      width_code <= 2'd3;
      shift_amount <= 5'd0;
      eps_value <= 16'd0;
      block_count <= 16'd1;
    end else if (register_write) begin
      if (command_register[K] && !k_refuse) begin
        k_value <= cmd_wdata[17:0];
      end
      if (command_register[WIDTH]) begin
        width_code <= cmd_wdata[1:0];
      end
      if (command_register[SHIFT]) begin
        shift_amount <= cmd_wdata[4:0];
      end
      if (command_register[EPS]) begin
        eps_value <= cmd_wdata[15:0];
      end
      if (command_register[BLOCKS]) begin
        block_count <= cmd_wdata[15:0];
      end
    end
  end

  // stream configuration, held for the whole stream
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_k <= 18'd256;
      cfg_width <= 2'd3;
      cfg_shift <= 5'd0;
      cfg_eps <= 16'd0;
      cfg_blocks <= 16'd1;
    end else if (start_accept) begin
      cfg_k <= k_value;
      cfg_width <= width_code;
      cfg_shift <= shift_amount;
      cfg_eps <= eps_value;
      cfg_blocks <= block_count;
    end
  end

  // stream control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_start <= 1'b0;
      stream_stop <= 1'b0;
    end else begin
      stream_start <= stream_begin;
      stream_stop <= control_write && cmd_wdata[1] && busy;
    end
  end

  // status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else if (start_accept) begin
      busy <= stream_begin;
      done <= !stream_begin;
    end else if (busy && stream_done) begin
      busy <= 1'b0;
      done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      k_refused <= 1'b0;
    end else if (register_write && command_register[K]) begin
      k_refused <= k_refuse;
    end
  end

  // activity counters
  // The carry out of each increment marks a full counter, which then stops.
  assign steps_next = {1'b0, steps} + 33'd1;
  assign results_next = {1'b0, results} + 33'd1;
  assign stalls_next = {1'b0, stalls} + 33'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      steps <= 32'd0;
    end else if (start_accept) begin
      steps <= 32'd0;
    end else if (step_taken && !steps_next[32]) begin
      steps <= steps_next[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      results <= 32'd0;
    end else if (start_accept) begin
      results <= 32'd0;
    end else if (res_transfer && !results_next[32]) begin
      results <= results_next[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stalls <= 32'd0;
    end else if (start_accept) begin
      stalls <= 32'd0;
    end else if (busy && !step_taken && !stalls_next[32]) begin
      stalls <= stalls_next[31:0];
    end
  end

  // read data
  always_comb begin
    read_value = 32'd0;
    if (command_register[STATUS]) begin
      read_value = {29'd0, k_refused, done, busy};
    end
    if (command_register[K]) begin
      read_value = {14'd0, k_value};
    end
    if (command_register[WIDTH]) begin
      read_value = {30'd0, width_code};
    end
    if (command_register[SHIFT]) begin
      read_value = {27'd0, shift_amount};
    end
    if (command_register[EPS]) begin
      read_value = {16'd0, eps_value};
    end
    if (command_register[BLOCKS]) begin
      read_value = {16'd0, block_count};
    end
    if (command_register[STEPS]) begin
      read_value = steps;
    end
    if (command_register[RESULTS]) begin
      read_value = results;
    end
    if (command_register[STALLS]) begin
      read_value = stalls;
    end
  end

  // gamma and beta window
  // The normalize unit answers when its SRAM is free. gb_write, gb_column and
  // gb_wdata come from the register port's holding registers and stay
  // unchanged until gb_done.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gb_req <= 1'b0;
    end else begin
      gb_req <= command_valid && command_window;
    end
  end

  assign gb_write = cmd_write;
  assign gb_column = cmd_addr[10:2];
  assign gb_wdata = cmd_wdata;

  // command completion
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_done <= 1'b0;
    end else begin
      cmd_done <= (command_valid && !command_window) || gb_done;
    end
  end

  always_ff @(posedge clk) begin
    if (command_valid && !command_window) begin
      cmd_rdata <= command_write ? 32'd0 : read_value;
    end else if (gb_done) begin
      cmd_rdata <= gb_rdata;
    end
  end

endmodule
