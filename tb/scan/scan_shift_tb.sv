`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD = 10.0;
  localparam int PATTERN_BITS = 128;
  localparam int REPORTED_ERRORS = 4;

  `include "chains.svh"

  logic                  shift_clk = 1'b0;
  logic [CHAINS-1:0]     scan_in;
  wire  [CHAINS-1:0]     scan_out;
  logic [NOISE_BITS-1:0] noise;

  `include "dut.svh"

  always #(PERIOD / 2) shift_clk = ~shift_clk;

  function automatic int longest();
    int length = 0;
    foreach (LENGTHS[chain]) length = LENGTHS[chain] > length ? LENGTHS[chain] : length;
    return length;
  endfunction

  localparam int CYCLES = longest() + PATTERN_BITS;

  // one pseudo-random stream a chain, from a 16-bit LFSR with its own seed
  logic [15:0] lfsr [CHAINS];
  logic        sent [CHAINS][CYCLES];
  int          compared [CHAINS];
  int          errors [CHAINS];

  function automatic logic [15:0] advance(logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  initial begin
    int failed;
    logic expected;

    foreach (lfsr[chain]) begin
      lfsr[chain] = 16'hace1 ^ 16'(chain * 16'h1f35);
      compared[chain] = 0;
      errors[chain] = 0;
    end
    scan_in = '0;
    noise = '0;

    // Inputs change at the falling edge and scan_out is read half a period
    // after each rising edge. After edge n the last flop of a chain of
    // length L holds the bit sent before edge n - L + 1.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge shift_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTHS[chain]) begin
          expected = sent[chain][cycle - LENGTHS[chain]] ^ INVERTS[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (errors[chain] <= REPORTED_ERRORS) begin
              $display("scan shift: chain %0d, cycle %0d: scan_out is %b, expected %b",
                       chain, cycle, scan_out[chain], expected);
            end
          end
        end
        sent[chain][cycle] = lfsr[chain][15];
        scan_in[chain] = lfsr[chain][15];
        lfsr[chain] = advance(lfsr[chain]);
      end
      for (int bit_index = 0; bit_index < NOISE_BITS; bit_index++) noise[bit_index] = 1'($urandom);
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan shift: chain %0d, %0d flops%s, %0d bits compared, %0d wrong",
               chain, LENGTHS[chain], INVERTS[chain] ? ", inverting" : "", compared[chain], errors[chain]);
      if (errors[chain] != 0 || compared[chain] < PATTERN_BITS) failed++;
    end
    if (failed != 0) begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains, %0d cycles", CHAINS, CYCLES);
    end
    $finish;
  end

endmodule
