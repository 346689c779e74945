module gemm_register_port (
  // register domain
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [31:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // compute domain
  input  logic        clk,
  input  logic        rst_n,
  output logic        cmd_valid,
  output logic        cmd_write,
  output logic [31:0] cmd_addr,
  output logic [31:0] cmd_wdata,
  input  logic        cmd_done,
  input  logic [31:0] cmd_rdata
);

  // register side
  logic        request;
  logic        request_accept;
  logic        response_accept;
  logic        transfer_request;
  logic        transfer_ack_sync;
  logic        held_write;
  logic [29:0] held_word;
  logic [31:0] held_wdata;

  // compute side
  logic        transfer_request_sync;
  logic        transfer_ack;
  logic        command_busy;
  logic        command_dropped;
  logic        command_start;
  logic        command_complete;
  logic [29:0] command_word;
  logic [31:0] returned_rdata;

  // host request
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request <= 1'b0;
    end else begin
      request <= reg_req;
    end
  end

  // register-side handshake
  // transfer_request is high while an access waits for the compute side and
  // reg_ack while the host holds its request, so the two flops are the state.
  // A new access also waits for the previous acknowledge to fall.
  assign request_accept = reg_rst_n && request && !transfer_request && !reg_ack && !transfer_ack_sync;
  assign response_accept = reg_rst_n && transfer_request && transfer_ack_sync;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      transfer_request <= 1'b0;
      reg_ack <= 1'b0;
    end else if (request_accept) begin
      transfer_request <= 1'b1;
    end else if (response_accept) begin
      transfer_request <= 1'b0;
      reg_ack <= 1'b1;
    end else if (reg_ack && !request) begin
      reg_ack <= 1'b0;
    end
  end

  // request holding registers
  // The host keeps its request stable until reg_ack rises, so the pins are
  // sampled once, as the transfer request rises. reg_addr[1:0] is not used.
  always_ff @(posedge reg_clk) begin
    if (request_accept) begin
      held_write <= reg_write;
      held_word <= reg_addr[31:2];
      held_wdata <= reg_wdata;
    end
  end

  // read data holding register
  always_ff @(posedge reg_clk) begin
    if (response_accept) begin
      reg_rdata <= returned_rdata;
    end
  end

  gemm_synchronizer u_ack_sync (
    .clk(reg_clk),
    .async_in(transfer_ack),
    .sync_out(transfer_ack_sync)
  );

  gemm_synchronizer u_request_sync (
    .clk(clk),
    .async_in(transfer_request),
    .sync_out(transfer_request_sync)
  );

  // compute-side handshake
  assign command_start = rst_n && transfer_request_sync && !transfer_ack && !command_busy;
  assign command_complete = command_busy && cmd_done && !command_dropped;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_busy <= 1'b0;
      cmd_valid <= 1'b0;
    end else begin
      cmd_valid <= command_start;
      if (command_start) begin
        command_busy <= 1'b1;
      end else if (cmd_done) begin
        command_busy <= 1'b0;
      end
    end
  end

  // A request that falls before its command completes was abandoned by a
  // register-domain reset. Its command still runs to the end but is not
  // acknowledged, so that a request raised after the reset is never mistaken
  // for it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_dropped <= 1'b0;
    end else if (command_start) begin
      command_dropped <= 1'b0;
    end else if (command_busy && !transfer_request_sync) begin
      command_dropped <= 1'b1;
    end
  end

  // The acknowledge is cleared only by the request falling, never by rst_n,
  // so that an access performed before a compute reset is still acknowledged
  // with its read data. It is also set in the first cycle of a compute reset,
  // because the command has then already taken effect.
  always_ff @(posedge clk) begin
    transfer_ack <= transfer_request_sync && (transfer_ack || command_complete);
  end

  // An access is performed once: once its command completes, the
  // acknowledge stays until the request falls, even across a compute reset,
  // and no command starts while it stands.
  performed_once: assert property (@(posedge clk)
    (command_complete || transfer_ack) && transfer_request_sync |=> transfer_ack);

  // command holding registers
  always_ff @(posedge clk) begin
    if (command_start) begin
      cmd_write <= held_write;
      command_word <= held_word;
      cmd_wdata <= held_wdata;
    end
  end

  assign cmd_addr = {command_word, 2'b00};

  // returned data holding register
  always_ff @(posedge clk) begin
    if (command_complete) begin
      returned_rdata <= cmd_rdata;
    end
  end

endmodule
