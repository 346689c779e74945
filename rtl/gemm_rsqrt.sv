module gemm_rsqrt #(
  parameter int TAG_BITS = 1
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                in_valid,
  input  logic [49:0]         in_value,
  input  logic [TAG_BITS-1:0] in_tag,
  output logic                out_valid,
  output logic [15:0]         out_mantissa,
  output logic [4:0]          out_exponent,
  output logic [TAG_BITS-1:0] out_tag
);

  localparam logic [16:0] THREE_HALVES = 17'd49152;

  // valid bits
  logic norm_valid;
  logic seed_valid;
  logic step_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      norm_valid <= 1'b0;
      seed_valid <= 1'b0;
      step_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      norm_valid <= in_valid;
      seed_valid <= norm_valid;
      step_valid <= seed_valid;
      out_valid <= step_valid;
    end
  end

  // exponent from the highest nonzero bit pair
  logic [4:0]  pair_index;
  logic        value_zero;
  logic [63:0] value_extended;

  always_comb begin
    pair_index = 5'd0;
    for (int pair = 1; pair < 25; pair++) begin
      if (|in_value[2*pair +: 2])
        pair_index = 5'(pair);
    end
  end

  assign value_zero = in_value == 50'd0;
  assign value_extended = {in_value, 14'd0};

  // mantissa with 14 fraction bits, 1.0 for a zero input
  logic [15:0]         norm_mantissa;
  logic [4:0]          norm_exponent;
  logic [TAG_BITS-1:0] norm_tag;

  always_ff @(posedge clk) begin
    norm_exponent <= pair_index;
    norm_tag <= in_tag;
    if (value_zero)
      norm_mantissa <= 16'h4000;
    else
      norm_mantissa <= value_extended[2*pair_index +: 16];
  end

  // table seed and its square
  logic [15:0]         table_value;
  logic [15:0]         seed;
  logic [29:0]         seed_square;
  logic [15:0]         seed_mantissa;
  logic [4:0]          seed_exponent;
  logic [TAG_BITS-1:0] seed_tag;

  gemm_rsqrt_table u_table (
    .index(norm_mantissa[15:10]),
    .value(table_value)
  );

  always_ff @(posedge clk) begin
    seed <= table_value;
    seed_square <= table_value * table_value;
    seed_mantissa <= norm_mantissa;
    seed_exponent <= norm_exponent;
    seed_tag <= norm_tag;
  end

  // Newton step, first half
  logic [45:0]         seed_product;
  logic [15:0]         step_t;
  logic [15:0]         step_seed;
  logic [4:0]          step_exponent;
  logic [TAG_BITS-1:0] step_tag;

  assign seed_product = seed_mantissa * seed_square;

  always_ff @(posedge clk) begin
    step_t <= seed_product[45:30];
    step_seed <= seed;
    step_exponent <= seed_exponent;
    step_tag <= seed_tag;
  end

  // Newton step, second half
  logic [16:0] step_h;
  logic [32:0] step_product;

  assign step_h = THREE_HALVES - {1'b0, step_t};
  assign step_product = step_seed * step_h;

  always_ff @(posedge clk) begin
    out_mantissa <= step_product[30:15];
    out_exponent <= step_exponent;
    out_tag <= step_tag;
  end

endmodule
