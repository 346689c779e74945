module gemm_reset_synchronizer (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic first_qn;
  logic second_qn;

  // The kit's asynchronous flop has only an inverted output, so the first
  // stage is cleared and the second is set by the reset. Each stage then
  // feeds the next directly, and the release takes two edges of clk.
  DFFASRHQNx1_ASAP7_75t_L u_first (
    .CLK(clk),
    .D(1'b1),
    .RESETN(rst_in_n),
    .SETN(1'b1),
    .QN(first_qn)
  );

  DFFASRHQNx1_ASAP7_75t_L u_second (
    .CLK(clk),
    .D(first_qn),
    .RESETN(1'b1),
    .SETN(rst_in_n),
    .QN(second_qn)
  );

  // tester drives the reset directly
  assign rst_out_n = scan_mode ? rst_in_n : second_qn;

endmodule
