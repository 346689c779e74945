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

  // assertion stages
  // The asynchronous stages assert their output at any phase of clk. Two
  // plain flops follow them, so that every register of the domain sees the
  // assertion at one edge, as timed data, and no neighbour of the block can
  // sample an output that falls between edges. The reset takes effect at
  // the third edge of clk after its assertion (the fourth, if the first
  // stage resolves late) and ends at the fifth after its release.
  logic timed_n;

  gemm_synchronizer u_assert_sync (
    .clk(clk),
    .async_in(second_qn),
    .sync_out(timed_n)
  );

  // test bypass
  // The select is built from kit cells so that synthesis keeps it an AND-OR
  // of the two inputs. A consensus term of rst_in_n and timed_n, which a
  // free mapping may add, would pass the raw reset around the synchronizer
  // even with scan_mode held low.
  logic scan_mode_n;

  INVx1_ASAP7_75t_L u_bypass_invert (
    .A(scan_mode),
    .Y(scan_mode_n)
  );

  AO22x1_ASAP7_75t_L u_bypass (
    .A1(scan_mode),
    .A2(rst_in_n),
    .B1(scan_mode_n),
    .B2(timed_n),
    .Y(rst_out_n)
  );

endmodule
