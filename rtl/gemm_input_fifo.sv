module gemm_input_fifo #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             rst_n,

  // port
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,

  // stream control
  input  logic             accept_one,
  input  logic             accept_two,
  input  logic             pop,
  output logic             push,
  output logic [2:0]       count,

  // array data register
  output logic [WIDTH-1:0] out_data
);

  localparam int DEPTH = 4;

  logic [WIDTH-1:0] entry [DEPTH];
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [2:0]       count_after_pop;
  logic             ready_if_idle;
  logic             ready_if_push;

  assign push = in_valid & in_ready;

  // entries
  // While ready, the entry at the write pointer is free, so it takes the
  // port's data in every such cycle and in_valid only moves the pointer.
  // This keeps in_valid off the enables of the wide entry registers.
  always_ff @(posedge clk) begin
    if (in_ready) begin
      entry[write_pointer] <= in_data;
    end
  end

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer + 2'(push);
      read_pointer <= read_pointer + 2'(pop);
      count <= count + 3'(push) - 3'(pop);
    end
  end

  // ready
  // Both outcomes of this cycle's offer are prepared from registers, so that
  // in_valid only drives the last select in front of the ready register.
  assign count_after_pop = count - 3'(pop);
  assign ready_if_idle = (count_after_pop <= 3'd3) & accept_one;
  assign ready_if_push = (count_after_pop <= 3'd2) & accept_two;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else if (push) begin
      in_ready <= ready_if_push;
    end else begin
      in_ready <= ready_if_idle;
    end
  end

  // array data register
  // The tiles take this register only in the cycle after a step, so it can
  // follow the queue head in every other cycle and needs no enable.
  always_ff @(posedge clk) begin
    out_data <= entry[read_pointer];
  end

endmodule
