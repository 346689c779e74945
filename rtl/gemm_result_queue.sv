module gemm_result_queue #(
  parameter int WIDTH = 17,
  parameter int DEPTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // The head is a register of its own, so out_valid and out_data come
  // straight from flops. An entry goes to the head directly when the storage
  // behind it is empty.
  logic [WIDTH-1:0]        slots [DEPTH];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic                    head_free;
  logic                    stored;
  logic                    bypass;
  logic                    push;
  logic                    pop;

  assign head_free = !out_valid || out_ready;
  assign stored = count != '0;
  assign pop = head_free && stored;
  assign bypass = head_free && !stored && in_valid;
  assign push = in_valid && !bypass;

  // head
  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else if (head_free)
      out_valid <= stored || in_valid;
  end

  always_ff @(posedge clk) begin
    if (pop)
      out_data <= slots[read_pointer];
    else if (bypass)
      out_data <= in_data;
  end

  // storage
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic             slot_clk;
    logic [WIDTH-1:0] entry;

    gemm_clock_gate u_slot_gate (
      .clk(clk),
      .enable(push && write_pointer == POINTER_BITS'(slot)),
      .scan_en(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      entry <= in_data;
    end

    assign slots[slot] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (push)
        write_pointer <= write_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
      if (pop)
        read_pointer <= read_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : read_pointer + 1'b1;
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(push && !pop && count == COUNT_BITS'(DEPTH)));

endmodule
