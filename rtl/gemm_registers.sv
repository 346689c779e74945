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

  // register map, in words
  localparam logic [3:0] CONTROL = 4'h0;
  localparam logic [3:0] STATUS = 4'h1;
  localparam logic [3:0] K = 4'h2;
  localparam logic [3:0] WIDTH = 4'h3;
  localparam logic [3:0] SHIFT = 4'h4;
  localparam logic [3:0] EPS = 4'h5;
  localparam logic [3:0] BLOCKS = 4'h6;
  localparam logic [3:0] STEPS = 4'h8;
  localparam logic [3:0] RESULTS = 4'h9;
  localparam logic [3:0] STALLS = 4'hA;

  localparam logic [17:0] K_MIN = 18'd17;
  localparam logic [31:0] COUNT_MAX = 32'hFFFF_FFFF;

  logic        register_select;
  logic        window_select;
  logic [3:0]  register_index;
  logic        register_write;
  logic        window_access;

  logic        control_write;
  logic        k_write;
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

  logic [31:0] read_value;

  // address decode
  // Every address bit is decoded, so that no register appears twice.
  assign register_select = cmd_addr[31:6] == 26'd0;
  assign window_select = cmd_addr[31:11] == 21'd2;
  assign register_index = cmd_addr[5:2];
  assign register_write = cmd_valid && cmd_write && register_select;
  assign window_access = cmd_valid && window_select;

  assign control_write = register_write && register_index == CONTROL;
  assign k_write = register_write && register_index == K;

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
      case (register_index)
        K: begin
          if (!k_refuse) begin
            k_value <= cmd_wdata[17:0];
          end
        end
        WIDTH: width_code <= cmd_wdata[1:0];
        SHIFT: shift_amount <= cmd_wdata[4:0];
        EPS: eps_value <= cmd_wdata[15:0];
        BLOCKS: block_count <= cmd_wdata[15:0];
        default: ;
      endcase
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
    end else if (k_write) begin
      k_refused <= k_refuse;
    end
  end

  // activity counters, saturating
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      steps <= 32'd0;
    end else if (start_accept) begin
      steps <= 32'd0;
    end else if (step_taken && steps != COUNT_MAX) begin
      steps <= steps + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      results <= 32'd0;
    end else if (start_accept) begin
      results <= 32'd0;
    end else if (res_transfer && results != COUNT_MAX) begin
      results <= results + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stalls <= 32'd0;
    end else if (start_accept) begin
      stalls <= 32'd0;
    end else if (busy && !step_taken && stalls != COUNT_MAX) begin
      stalls <= stalls + 32'd1;
    end
  end

  // read data
  always_comb begin
    read_value = 32'd0;
    if (register_select) begin
      case (register_index)
        STATUS: read_value = {29'd0, k_refused, done, busy};
        K: read_value = {14'd0, k_value};
        WIDTH: read_value = {30'd0, width_code};
        SHIFT: read_value = {27'd0, shift_amount};
        EPS: read_value = {16'd0, eps_value};
        BLOCKS: read_value = {16'd0, block_count};
        STEPS: read_value = steps;
        RESULTS: read_value = results;
        STALLS: read_value = stalls;
        default: read_value = 32'd0;
      endcase
    end
  end

  // gamma and beta window
  // The normalize unit answers when its SRAM is free, so the column and data
  // are held until the next window access and the command completes on gb_done.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gb_req <= 1'b0;
    end else begin
      gb_req <= window_access;
    end
  end

  always_ff @(posedge clk) begin
    if (window_access) begin
      gb_write <= cmd_write;
      gb_column <= cmd_addr[10:2];
      gb_wdata <= cmd_wdata;
    end
  end

  // command completion
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_done <= 1'b0;
    end else begin
      cmd_done <= (cmd_valid && !window_select) || gb_done;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_valid && !window_select) begin
      cmd_rdata <= cmd_write ? 32'd0 : read_value;
    end else if (gb_done) begin
      cmd_rdata <= gb_rdata;
    end
  end

endmodule
