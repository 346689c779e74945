module gemm_buffer
  import gemm_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // value stream
  input  logic                        dv_valid,
  input  logic [2*VALUE_BITS-1:0]     dv_data,
  input  logic [3:0]                  dv_row,
  input  logic [3:0]                  dv_pair,
  input  logic [3:0]                  dv_colblock,
  input  logic                        dv_buffer,

  // column blocks written and not yet read
  output logic [2*PAIRS-1:0]          buf_filled,

  // read side
  input  logic                        buf_rd_req,
  input  logic                        buf_rd_buffer,
  input  logic [3:0]                  buf_rd_colblock,
  input  logic [3:0]                  buf_rd_pair,
  input  logic [1:0]                  buf_rd_group,
  input  logic                        buf_rd_last,
  output logic                        buf_rd_valid,
  output logic [BUFFER_WORD_BITS-1:0] buf_rd_data
);

  localparam int SRAMS = 2 * BUFFER_SRAMS;
  localparam int VALUE_PAIR_BITS = 2 * VALUE_BITS;

  // word assembly
  // Rows arrive from the bottom of a group of four, so the first value of a
  // word ends up in its top slot.
  logic [BUFFER_WORD_BITS-VALUE_PAIR_BITS-1:0] assembly;
  logic                                        word_done;

  assign word_done = dv_valid & (dv_row[1:0] == 2'd0);

  always_ff @(posedge clk) begin
    if (dv_valid) begin
      assembly <= {assembly[BUFFER_WORD_BITS-2*VALUE_PAIR_BITS-1:0], dv_data};
    end
  end

  // pending write
  // The write data register feeds every SRAM and holds the word until its
  // write has been made, which a read may delay by one cycle.
  logic [BUFFER_WORD_BITS-1:0] write_data;
  logic                        write_pending;
  logic [2:0]                  write_sram;
  logic [7:0]                  write_address;
  logic                        write_last;
  logic [4:0]                  write_block;

  always_ff @(posedge clk) begin
    if (word_done) begin
      write_data <= {assembly, dv_data};
      write_sram <= {dv_buffer, dv_colblock[1:0]};
      write_address <= {dv_colblock[3:2], dv_pair, dv_row[3:2]};
      write_last <= (dv_pair == 4'd15) & (dv_row[3:2] == 2'd0);
      write_block <= {dv_buffer, dv_colblock};
    end
  end

  // arbitration, read first
  logic [2:0] read_sram;
  logic [7:0] read_address;
  logic       write_issue;

  assign read_sram = {buf_rd_buffer, buf_rd_colblock[1:0]};
  assign read_address = {buf_rd_colblock[3:2], buf_rd_pair, buf_rd_group};
  assign write_issue = write_pending & ~(buf_rd_req & (read_sram == write_sram));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else if (word_done) begin
      write_pending <= 1'b1;
    end else if (write_issue) begin
      write_pending <= 1'b0;
    end
  end

  // SRAM input registers
  logic [SRAMS-1:0] sram_ce;
  logic [SRAMS-1:0] sram_we;
  logic [7:0]       sram_address [SRAMS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_ce <= '0;
      sram_we <= '0;
      for (int s = 0; s < SRAMS; s++) begin
        sram_address[s] <= '0;
      end
    end else begin
      for (int s = 0; s < SRAMS; s++) begin
        if (buf_rd_req && read_sram == 3'(s)) begin
          sram_ce[s] <= 1'b1;
          sram_we[s] <= 1'b0;
          sram_address[s] <= read_address;
        end else if (write_issue && write_sram == 3'(s)) begin
          sram_ce[s] <= 1'b1;
          sram_we[s] <= 1'b1;
          sram_address[s] <= write_address;
        end else begin
          sram_ce[s] <= 1'b0;
          sram_we[s] <= 1'b0;
        end
      end
    end
  end

  // memories
  logic [BUFFER_WORD_BITS-1:0] sram_data [SRAMS];

  gemm_sram_256x128 u_sram_0_0 (
    .clk,
    .ce(sram_ce[0]),
    .we(sram_we[0]),
    .addr(sram_address[0]),
    .wdata(write_data),
    .rdata(sram_data[0])
  );

  gemm_sram_256x128 u_sram_0_1 (
    .clk,
    .ce(sram_ce[1]),
    .we(sram_we[1]),
    .addr(sram_address[1]),
    .wdata(write_data),
    .rdata(sram_data[1])
  );

  gemm_sram_256x128 u_sram_0_2 (
    .clk,
    .ce(sram_ce[2]),
    .we(sram_we[2]),
    .addr(sram_address[2]),
    .wdata(write_data),
    .rdata(sram_data[2])
  );

  gemm_sram_256x128 u_sram_0_3 (
    .clk,
    .ce(sram_ce[3]),
    .we(sram_we[3]),
    .addr(sram_address[3]),
    .wdata(write_data),
    .rdata(sram_data[3])
  );

  gemm_sram_256x128 u_sram_1_0 (
    .clk,
    .ce(sram_ce[4]),
    .we(sram_we[4]),
    .addr(sram_address[4]),
    .wdata(write_data),
    .rdata(sram_data[4])
  );

  gemm_sram_256x128 u_sram_1_1 (
    .clk,
    .ce(sram_ce[5]),
    .we(sram_we[5]),
    .addr(sram_address[5]),
    .wdata(write_data),
    .rdata(sram_data[5])
  );

  gemm_sram_256x128 u_sram_1_2 (
    .clk,
    .ce(sram_ce[6]),
    .we(sram_we[6]),
    .addr(sram_address[6]),
    .wdata(write_data),
    .rdata(sram_data[6])
  );

  gemm_sram_256x128 u_sram_1_3 (
    .clk,
    .ce(sram_ce[7]),
    .we(sram_we[7]),
    .addr(sram_address[7]),
    .wdata(write_data),
    .rdata(sram_data[7])
  );

  // read return
  // A request is answered three cycles later: the SRAM input registers, the
  // SRAM access, then the read data register.
  logic       read_one_valid;
  logic [2:0] read_one_sram;
  logic       read_one_last;
  logic [4:0] read_one_block;
  logic       read_two_valid;
  logic [2:0] read_two_sram;
  logic       read_two_last;
  logic [4:0] read_two_block;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_one_valid <= 1'b0;
      read_two_valid <= 1'b0;
      buf_rd_valid <= 1'b0;
    end else begin
      read_one_valid <= buf_rd_req;
      read_two_valid <= read_one_valid;
      buf_rd_valid <= read_two_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_one_sram <= read_sram;
    read_one_last <= buf_rd_last;
    read_one_block <= {buf_rd_buffer, buf_rd_colblock};
    read_two_sram <= read_one_sram;
    read_two_last <= read_one_last;
    read_two_block <= read_one_block;
  end

  // read data select
  // An SRAM output is unknown in the cycle after one without an access, so
  // the select is an and-or of the one SRAM read, and reads zero otherwise.
  logic [SRAMS-1:0]            read_select;
  logic [BUFFER_WORD_BITS-1:0] read_word;

  always_comb begin
    read_word = '0;
    for (int s = 0; s < SRAMS; s++) begin
      read_select[s] = read_two_valid & (read_two_sram == 3'(s));
      read_word = read_word | (sram_data[s] & {BUFFER_WORD_BITS{read_select[s]}});
    end
  end

  always_ff @(posedge clk) begin
    buf_rd_data <= read_word;
  end

  // filled flags
  // A column block counts as filled once its last word is in the SRAM, one
  // cycle after the write was issued, and as free once its last word has
  // been read.
  logic       last_written;
  logic [4:0] last_written_block;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_written <= 1'b0;
    end else begin
      last_written <= write_issue & write_last;
    end
  end

  always_ff @(posedge clk) begin
    last_written_block <= write_block;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buf_filled <= '0;
    end else begin
      for (int b = 0; b < 2 * PAIRS; b++) begin
        if (last_written && last_written_block == 5'(b)) begin
          buf_filled[b] <= 1'b1;
        end else if (read_two_valid && read_two_last && read_two_block == 5'(b)) begin
          buf_filled[b] <= 1'b0;
        end
      end
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(write_issue && buf_rd_req && read_sram == write_sram))
        else $error("SRAM %0d read and written in one cycle", read_sram);
      assert (!(read_one_valid && (!sram_ce[read_one_sram] || sram_we[read_one_sram])))
        else $error("read of SRAM %0d lost to a write", read_one_sram);
      assert (!(word_done && write_pending))
        else $error("buffer word assembled while the previous write is pending");
      assert (!(word_done && buf_filled[{dv_buffer, dv_colblock}]))
        else $error("write into filled column block %0d of buffer %0d", dv_colblock, dv_buffer);
      assert (!(buf_rd_req && !buf_filled[{buf_rd_buffer, buf_rd_colblock}]))
        else $error("read of column block %0d of buffer %0d, which is not filled", buf_rd_colblock, buf_rd_buffer);
    end
  end

endmodule
