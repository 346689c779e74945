module gemm_element
  import gemm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 step,
  input  logic                 drain_shift,
  input  logic                 scan_en,
  input  logic [DATA_BITS-1:0] act_in,
  input  logic [TAG_BITS-1:0]  act_tag_in,
  input  logic [DATA_BITS-1:0] wgt_in,
  input  logic [ACC_BITS-1:0]  drain_in,
  output logic [DATA_BITS-1:0] act_out,
  output logic [TAG_BITS-1:0]  act_tag_out,
  output logic [DATA_BITS-1:0] wgt_out,
  output logic [ACC_BITS-1:0]  drain_out
);

  localparam int DIGITS = DATA_BITS / 2;
  localparam int ROW_BITS = DATA_BITS + 1;
  localparam int PAIR_BITS = 2 * DATA_BITS - 1;

  logic                 step_enable;
  logic                 step_clk;
  logic                 copy;
  logic                 drain_enable;
  logic                 drain_clk;

  logic [DATA_BITS-1:0] a;
  logic [TAG_BITS-1:0]  tag;
  logic [DATA_BITS-1:0] w;
  logic [PAIR_BITS-1:0] sum;
  logic [PAIR_BITS:2]   carry;
  logic [TAG_BITS-1:0]  mtag;
  logic [ACC_BITS-1:0]  acc;
  logic                 copy_pending;
  logic [ACC_BITS-1:0]  drain;

  // clock gates
  // The step gate is also open in reset, so that the valid bits behind it see
  // their synchronous reset while step is held low.
  assign step_enable = step | ~rst_n;

  gemm_clock_gate u_step_gate (
    .clk,
    .enable(step_enable),
    .scan_en,
    .gated_clk(step_clk)
  );

  assign copy = step & copy_pending;
  assign drain_enable = copy | drain_shift;

  gemm_clock_gate u_drain_gate (
    .clk,
    .enable(drain_enable),
    .scan_en,
    .gated_clk(drain_clk)
  );

  // operand registers
  always_ff @(posedge step_clk) begin
    a <= act_in;
    tag <= act_tag_in;
    w <= wgt_in;
    if (!rst_n) begin
      tag[TAG_VALID] <= 1'b0;
    end
  end

  assign act_out = a;
  assign act_tag_out = tag;
  assign wgt_out = w;

  // booth encoding of the weight
  logic [DATA_BITS:0]   multiplier;
  logic [DIGITS-1:0]    negate;
  logic [DIGITS-1:0]    times_one;
  logic [DIGITS-1:0]    times_two;
  logic [PAIR_BITS-1:0] rows [DIGITS+1];

  // An invalid lane multiplies by a zero weight, so the accumulator adds zero
  // and needs no hold multiplexer in its loop.
  assign multiplier = {w & {DATA_BITS{tag[TAG_VALID]}}, 1'b0};

  for (genvar j = 0; j < DIGITS; j++) begin : g_digit
    logic [2:0]          triplet;
    logic [ROW_BITS-1:0] magnitude;
    logic [ROW_BITS-1:0] selected;

    assign triplet = multiplier[2*j+2:2*j];
    assign negate[j] = triplet[2];
    assign times_one[j] = triplet[1] ^ triplet[0];
    assign times_two[j] = (triplet == 3'b100) | (triplet == 3'b011);
    assign magnitude = ({ROW_BITS{times_one[j]}} & {a[DATA_BITS-1], a}) | ({ROW_BITS{times_two[j]}} & {a, 1'b0});
    assign selected = magnitude ^ {ROW_BITS{negate[j]}};
    assign rows[j] = PAIR_BITS'({~selected[ROW_BITS-1], selected[ROW_BITS-2:0]}) << (2 * j);
  end

  // negate bits and sign constant
  // Every row has its sign bit inverted. The constant 32'hffffab00 restores
  // the sign extension, and its bits from 15 up are added in the accumulator
  // as the upper ones of the sum word.
  assign rows[DIGITS] = 15'h2b00 | {8'd0, negate[3], 1'b0, negate[2], 1'b0, negate[1], 1'b0, negate[0]};

  // 3:2 compressor tree
  // Column 0 never produces a carry, so the carry word starts at bit 2.
  logic [PAIR_BITS-1:0] first_sum;
  logic [PAIR_BITS-1:0] first_carry;
  logic [PAIR_BITS-1:0] second_sum;
  logic [PAIR_BITS-1:0] second_carry;
  logic [PAIR_BITS-1:0] third_sum;
  logic [PAIR_BITS:2]   third_carry;

  assign first_sum = rows[1] ^ rows[2] ^ rows[3];
  assign first_carry = ((rows[1] & rows[2]) | (rows[1] & rows[3]) | (rows[2] & rows[3])) << 1;
  assign second_sum = rows[0] ^ rows[4] ^ first_carry;
  assign second_carry = ((rows[0] & rows[4]) | (rows[0] & first_carry) | (rows[4] & first_carry)) << 1;
  assign third_sum = first_sum ^ second_sum ^ second_carry;
  assign third_carry = (first_sum[PAIR_BITS-1:1] & second_sum[PAIR_BITS-1:1]) | (first_sum[PAIR_BITS-1:1] & second_carry[PAIR_BITS-1:1]) | (second_sum[PAIR_BITS-1:1] & second_carry[PAIR_BITS-1:1]);

  // multiply stage
  always_ff @(posedge step_clk) begin
    sum <= third_sum;
    carry <= third_carry;
    mtag <= tag;
    if (!rst_n) begin
      mtag[TAG_VALID] <= 1'b0;
    end
  end

  // accumulator
  logic                clear;
  logic [ACC_BITS-1:0] previous;
  logic [ACC_BITS-1:0] addend_sum;
  logic [ACC_BITS-1:0] addend_carry;
  logic [ACC_BITS-1:0] loop_sum;
  logic [ACC_BITS-1:0] loop_carry;
  logic [ACC_BITS-1:0] total;
  logic                overflow;
  logic [ACC_BITS-1:0] limit;

  assign clear = mtag[TAG_VALID] & mtag[TAG_FIRST];
  assign previous = clear ? '0 : acc;
  assign addend_sum = {{(ACC_BITS-PAIR_BITS){1'b1}}, sum};
  assign addend_carry = {{(ACC_BITS-PAIR_BITS-1){1'b0}}, carry, 2'b00};
  assign loop_sum = previous ^ addend_sum ^ addend_carry;
  assign loop_carry = (previous & addend_sum) | (previous & addend_carry) | (addend_sum & addend_carry);
  assign total = loop_sum + (loop_carry << 1);

  // A product never exceeds 2^14 in magnitude, so the sum can only wrap when
  // the two top bits of the previous value differ.
  assign overflow = (previous[ACC_BITS-1] ^ previous[ACC_BITS-2]) & (previous[ACC_BITS-1] ^ total[ACC_BITS-1]);
  assign limit = {previous[ACC_BITS-1], {(ACC_BITS-1){~previous[ACC_BITS-1]}}};

  always_ff @(posedge step_clk) begin
    if (overflow) begin
      acc <= limit;
    end else begin
      acc <= total;
    end
  end

  always_ff @(posedge step_clk) begin
    if (!rst_n) begin
      copy_pending <= 1'b0;
    end else begin
      copy_pending <= mtag[TAG_VALID] & mtag[TAG_LAST];
    end
  end

  // drain register
  always_ff @(posedge drain_clk) begin
    if (copy) begin
      drain <= acc;
    end else begin
      drain <= drain_in;
    end
  end

  assign drain_out = drain;

endmodule
