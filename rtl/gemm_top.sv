module gemm_top
  import gemm_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // activations
  input  logic                           act_valid,
  input  logic [ROWS*DATA_BITS-1:0]      act_data,
  output logic                           act_ready,

  // weights
  input  logic                           wgt_valid,
  input  logic [COLS*DATA_BITS-1:0]      wgt_data,
  output logic                           wgt_ready,

  // results
  output logic                           res_valid,
  output logic [2*DATA_BITS-1:0]         res_data,
  input  logic                           res_ready,

  // register port
  input  logic                           reg_clk,
  input  logic                           reg_rst_n,
  input  logic                           reg_req,
  input  logic                           reg_write,
  input  logic [31:0]                    reg_addr,
  input  logic [31:0]                    reg_wdata,
  output logic                           reg_ack,
  output logic [31:0]                    reg_rdata,

  // test
  input  logic                           scan_en,
  input  logic                           scan_mode,
  input  logic [SCAN_CHAINS-1:0]         scan_in,
  output logic [SCAN_CHAINS-1:0]         scan_out
);

  localparam int TILE_BITS = COLS_PER_TILE * ACC_BITS;
  localparam int ARRAY_CHAINS = TILE_COLS * TILE_CHAINS;

  // resets
  logic compute_rst_n;
  logic register_rst_n;

  gemm_reset_synchronizer u_clk_reset_sync (
    .clk,
    .rst_in_n(rst_n),
    .scan_mode,
    .rst_out_n(compute_rst_n)
  );

  gemm_reset_synchronizer u_reg_reset_sync (
    .clk(reg_clk),
    .rst_in_n(reg_rst_n),
    .scan_mode,
    .rst_out_n(register_rst_n)
  );

  // register access
  logic        cmd_valid;
  logic        cmd_write;
  logic [31:0] cmd_addr;
  logic [31:0] cmd_wdata;
  logic        cmd_done;
  logic [31:0] cmd_rdata;

  gemm_register_port u_register_port (
    .reg_clk,
    .reg_rst_n(register_rst_n),
    .reg_req,
    .reg_write,
    .reg_addr,
    .reg_wdata,
    .reg_ack,
    .reg_rdata,
    .clk,
    .rst_n(compute_rst_n),
    .cmd_valid,
    .cmd_write,
    .cmd_addr,
    .cmd_wdata,
    .cmd_done,
    .cmd_rdata
  );

  logic [17:0] cfg_k;
  logic [1:0]  cfg_width;
  logic [4:0]  cfg_shift;
  logic [15:0] cfg_eps;
  logic [15:0] cfg_blocks;
  logic        stream_start;
  logic        stream_stop;
  logic        step_taken;
  logic        res_transfer;
  logic        stream_done;
  logic        gb_req;
  logic        gb_write;
  logic [8:0]  gb_column;
  logic [31:0] gb_wdata;
  logic        gb_done;
  logic [31:0] gb_rdata;

  gemm_registers u_registers (
    .clk,
    .rst_n(compute_rst_n),
    .cmd_valid,
    .cmd_write,
    .cmd_addr,
    .cmd_wdata,
    .cmd_done,
    .cmd_rdata,
    .step_taken,
    .res_transfer,
    .stream_done,
    .cfg_k,
    .cfg_width,
    .cfg_shift,
    .cfg_eps,
    .cfg_blocks,
    .stream_start,
    .stream_stop,
    .busy(),
    .gb_req,
    .gb_write,
    .gb_column,
    .gb_wdata,
    .gb_done,
    .gb_rdata
  );

  // input queues
  logic                          act_push;
  logic [2:0]                    act_count;
  logic                          act_accept_one;
  logic                          act_accept_two;
  logic [ROWS*DATA_BITS-1:0]     act_array;
  logic                          wgt_push;
  logic [2:0]                    wgt_count;
  logic                          wgt_accept_one;
  logic                          wgt_accept_two;
  logic [COLS*DATA_BITS-1:0]     wgt_array;
  logic                          pop;

  gemm_input_fifo #(
    .WIDTH(ROWS * DATA_BITS)
  ) u_act_fifo (
    .clk,
    .rst_n(compute_rst_n),
    .in_valid(act_valid),
    .in_data(act_data),
    .in_ready(act_ready),
    .accept_one(act_accept_one),
    .accept_two(act_accept_two),
    .pop,
    .push(act_push),
    .count(act_count),
    .out_data(act_array)
  );

  gemm_input_fifo #(
    .WIDTH(COLS * DATA_BITS)
  ) u_wgt_fifo (
    .clk,
    .rst_n(compute_rst_n),
    .in_valid(wgt_valid),
    .in_data(wgt_data),
    .in_ready(wgt_ready),
    .accept_one(wgt_accept_one),
    .accept_two(wgt_accept_two),
    .pop,
    .push(wgt_push),
    .count(wgt_count),
    .out_data(wgt_array)
  );

  // sequencer
  logic                     step;
  logic [ROWS*TAG_BITS-1:0] act_tag;
  logic [PAIRS-1:0]         drain_shift;
  logic [2*PAIRS-1:0]       buf_filled;
  logic                     drain_valid;
  logic [3:0]               drain_row;
  logic [3:0]               drain_pair;
  logic [3:0]               drain_colblock;
  logic                     drain_buffer;
  logic                     drain_block_end;
  logic                     drain_stream_end;

  gemm_sequencer u_sequencer (
    .clk,
    .rst_n(compute_rst_n),
    .cfg_k,
    .cfg_width,
    .cfg_blocks,
    .stream_start,
    .stream_stop,
    .act_count,
    .act_push,
    .act_accept_one,
    .act_accept_two,
    .wgt_count,
    .wgt_push,
    .wgt_accept_one,
    .wgt_accept_two,
    .pop,
    .step,
    .act_tag,
    .drain_shift,
    .step_taken,
    .buf_filled,
    .drain_valid,
    .drain_row,
    .drain_pair,
    .drain_colblock,
    .drain_buffer,
    .drain_block_end,
    .drain_stream_end
  );

  // array
  // Activations enter tile column 0, weights tile row 0, and the drain
  // registers of tile row 0 shift in zeros. The east outputs of column 3
  // and the weight outputs of row 3 are left open.
  localparam int ROW_BITS = ROWS_PER_TILE * DATA_BITS;
  localparam int TAG_ROW_BITS = ROWS_PER_TILE * TAG_BITS;
  localparam int COLUMN_BITS = COLS_PER_TILE * DATA_BITS;

  logic [ROW_BITS-1:0]     act_east [TILE_ROWS][TILE_COLS-1];
  logic [TAG_ROW_BITS-1:0] tag_east [TILE_ROWS][TILE_COLS-1];
  logic [COLUMN_BITS-1:0]  wgt_south [TILE_ROWS-1][TILE_COLS];
  logic [TILE_BITS-1:0]    drain_net [TILE_ROWS-1][TILE_COLS];
  logic [TILE_CHAINS-1:0]  scan_net [TILE_ROWS-1][TILE_COLS];
  logic [COLS*ACC_BITS-1:0] drain_south;

  // chains of the top's own flops are stitched in the layout
  assign scan_out[SCAN_CHAINS-1:ARRAY_CHAINS] = '0;

  // tiles
  gemm_tile u_tile_0_0 (
    .clk,
    .rst_n(compute_rst_n),
    .step,
    .drain_shift(drain_shift[PAIRS_PER_TILE*0 +: PAIRS_PER_TILE]),
    .act_in(act_array[ROW_BITS*0 +: ROW_BITS]),
    .act_tag_in(act_tag[TAG_ROW_BITS*0 +: TAG_ROW_BITS]),
    .act_out(act_east[0][0]),
    .act_tag_out(tag_east[0][0]),
    .wgt_in(wgt_array[COLUMN_BITS*0 +: COLUMN_BITS]),
    .drain_in('0),
    .wgt_out(wgt_south[0][0]),
    .drain_out(drain_net[0][0]),
    .scan_en,
    .scan_in(scan_in[TILE_CHAINS*0 +: TILE_CHAINS]),
    .scan_out(scan_net[0][0])
  );

  gemm_tile u_tile_0_1 (
    .clk,
    .rst_n(compute_rst_n),
    .step,
    .drain_shift(drain_shift[PAIRS_PER_TILE*1 +: PAIRS_PER_TILE]),
    .act_in(act_east[0][0]),
    .act_tag_in(tag_east[0][0]),
    .act_out(act_east[0][1]),
    .act_tag_out(tag_east[0][1]),
    .wgt_in(wgt_array[COLUMN_BITS*1 +: COLUMN_BITS]),
    .drain_in('0),
    .wgt_out(wgt_south[0][1]),
    .drain_out(drain_net[0][1]),
    .scan_en,
    .scan_in(scan_in[TILE_CHAINS*1 +: TILE_CHAINS]),
    .scan_out(scan_net[0][1])
  );

  gemm_tile u_tile_0_2 (
    .clk,
    .rst_n(compute_rst_n),
    .step,
    .drain_shift(drain_shift[PAIRS_PER_TILE*2 +: PAIRS_PER_TILE]),
    .act_in(act_east[0][1]),
    .act_tag_in(tag_east[0][1]),
    .act_out(act_east[0][2]),
    .act_tag_out(tag_east[0][2]),
    .wgt_in(wgt_array[COLUMN_BITS*2 +: COLUMN_BITS]),
    .drain_in('0),
    .wgt_out(wgt_south[0][2]),
    .drain_out(drain_net[0][2]),
    .scan_en,
    .scan_in(scan_in[TILE_CHAINS*2 +: TILE_CHAINS]),
    .scan_out(scan_net[0][2])
  );

  gemm_tile u_tile_0_3 (
    .clk,
    .rst_n(compute_rst_n),
    .step,
    .drain_shift(drain_shift[PAIRS_PER_TILE*3 +: PAIRS_PER_TILE]),
    .act_in(act_east[0][2]),
    .act_tag_in(tag_east[0][2]),
    .act_out(),
    .act_tag_out(),
    .wgt_in(wgt_array[COLUMN_BITS*3 +: COLUMN_BITS]),
    .drain_in('0),
    .wgt_out(wgt_south[0][3]),
    .drain_out(drain_net[0][3]),
    .scan_en,
    .scan_in(scan_in[TILE_CHAINS*3 +: TILE_CHAINS]),
    .scan_out(scan_net[0][3])
  );

  gemm_tile u_tile_1_0 (
    .clk,
    .rst_n(compute_rst_n),
    .step,
    .drain_shift(drain_shift[PAIRS_PER_TILE*0 +: PAIRS_PER_TILE]),
    .act_in(act_array[ROW_BITS*1 +: ROW_BITS]),
    .act_tag_in(act_tag[TAG_ROW_BITS*1 +: TAG_ROW_BITS]),
    .act_out(act_east[1][0]),
    .act_tag_out(tag_east[1][0]),
    .wgt_in(wgt_south[0][0]),
    .drain_in(drain_net[0][0]),
    .wgt_out(wgt_south[1][0]),
    .drain_out(drain_net[1][0]),
    .scan_en,
    .scan_in(scan_net[0][0]),
    .scan_out(scan_net[1][0])
  );

  gemm_tile u_tile_1_1 (
    .clk,
    .rst_n(compute_rst_n),
    .step,
    .drain_shift(drain_shift[PAIRS_PER_TILE*1 +: PAIRS_PER_TILE]),
    .act_in(act_east[1][0]),
    .act_tag_in(tag_east[1][0]),
    .act_out(act_east[1][1]),
    .act_tag_out(tag_east[1][1]),
    .wgt_in(wgt_south[0][1]),
    .drain_in(drain_net[0][1]),
    .wgt_out(wgt_south[1][1]),
    .drain_out(drain_net[1][1]),
    .scan_en,
    .scan_in(scan_net[0][1]),
    .scan_out(scan_net[1][1])
  );

  gemm_tile u_tile_1_2 (
    .clk,
    .rst_n(compute_rst_n),
    .step,
    .drain_shift(drain_shift[PAIRS_PER_TILE*2 +: PAIRS_PER_TILE]),
    .act_in(act_east[1][1]),
    .act_tag_in(tag_east[1][1]),
    .act_out(act_east[1][2]),
    .act_tag_out(tag_east[1][2]),
    .wgt_in(wgt_south[0][2]),
    .drain_in(drain_net[0][2]),
    .wgt_out(wgt_south[1][2]),
    .drain_out(drain_net[1][2]),
    .scan_en,
    .scan_in(scan_net[0][2]),
    .scan_out(scan_net[1][2])
  );

  gemm_tile u_tile_1_3 (
    .clk,
    .rst_n(compute_rst_n),
    .step,
    .drain_shift(drain_shift[PAIRS_PER_TILE*3 +: PAIRS_PER_TILE]),
    .act_in(act_east[1][2]),
    .act_tag_in(tag_east[1][2]),
    .act_out(),
    .act_tag_out(),
    .wgt_in(wgt_south[0][3]),
    .drain_in(drain_net[0][3]),
    .wgt_out(wgt_south[1][3]),
    .drain_out(drain_net[1][3]),
    .scan_en,
    .scan_in(scan_net[0][3]),
    .scan_out(scan_net[1][3])
  );

  gemm_tile u_tile_2_0 (
    .clk,
    .rst_n(compute_rst_n),
    .step,
    .drain_shift(drain_shift[PAIRS_PER_TILE*0 +: PAIRS_PER_TILE]),
    .act_in(act_array[ROW_BITS*2 +: ROW_BITS]),
    .act_tag_in(act_tag[TAG_ROW_BITS*2 +: TAG_ROW_BITS]),
    .act_out(act_east[2][0]),
    .act_tag_out(tag_east[2][0]),
    .wgt_in(wgt_south[1][0]),
    .drain_in(drain_net[1][0]),
    .wgt_out(wgt_south[2][0]),
    .drain_out(drain_net[2][0]),
    .scan_en,
    .scan_in(scan_net[1][0]),
    .scan_out(scan_net[2][0])
  );

  gemm_tile u_tile_2_1 (
    .clk,
    .rst_n(compute_rst_n),
    .step,
    .drain_shift(drain_shift[PAIRS_PER_TILE*1 +: PAIRS_PER_TILE]),
    .act_in(act_east[2][0]),
    .act_tag_in(tag_east[2][0]),
    .act_out(act_east[2][1]),
    .act_tag_out(tag_east[2][1]),
    .wgt_in(wgt_south[1][1]),
    .drain_in(drain_net[1][1]),
    .wgt_out(wgt_south[2][1]),
    .drain_out(drain_net[2][1]),
    .scan_en,
    .scan_in(scan_net[1][1]),
    .scan_out(scan_net[2][1])
  );

  gemm_tile u_tile_2_2 (
    .clk,
    .rst_n(compute_rst_n),
    .step,
    .drain_shift(drain_shift[PAIRS_PER_TILE*2 +: PAIRS_PER_TILE]),
    .act_in(act_east[2][1]),
    .act_tag_in(tag_east[2][1]),
    .act_out(act_east[2][2]),
    .act_tag_out(tag_east[2][2]),
    .wgt_in(wgt_south[1][2]),
    .drain_in(drain_net[1][2]),
    .wgt_out(wgt_south[2][2]),
    .drain_out(drain_net[2][2]),
    .scan_en,
    .scan_in(scan_net[1][2]),
    .scan_out(scan_net[2][2])
  );

  gemm_tile u_tile_2_3 (
    .clk,
    .rst_n(compute_rst_n),
    .step,
    .drain_shift(drain_shift[PAIRS_PER_TILE*3 +: PAIRS_PER_TILE]),
    .act_in(act_east[2][2]),
    .act_tag_in(tag_east[2][2]),
    .act_out(),
    .act_tag_out(),
    .wgt_in(wgt_south[1][3]),
    .drain_in(drain_net[1][3]),
    .wgt_out(wgt_south[2][3]),
    .drain_out(drain_net[2][3]),
    .scan_en,
    .scan_in(scan_net[1][3]),
    .scan_out(scan_net[2][3])
  );

  gemm_tile u_tile_3_0 (
    .clk,
    .rst_n(compute_rst_n),
    .step,
    .drain_shift(drain_shift[PAIRS_PER_TILE*0 +: PAIRS_PER_TILE]),
    .act_in(act_array[ROW_BITS*3 +: ROW_BITS]),
    .act_tag_in(act_tag[TAG_ROW_BITS*3 +: TAG_ROW_BITS]),
    .act_out(act_east[3][0]),
    .act_tag_out(tag_east[3][0]),
    .wgt_in(wgt_south[2][0]),
    .drain_in(drain_net[2][0]),
    .wgt_out(),
    .drain_out(drain_south[TILE_BITS*0 +: TILE_BITS]),
    .scan_en,
    .scan_in(scan_net[2][0]),
    .scan_out(scan_out[TILE_CHAINS*0 +: TILE_CHAINS])
  );

  gemm_tile u_tile_3_1 (
    .clk,
    .rst_n(compute_rst_n),
    .step,
    .drain_shift(drain_shift[PAIRS_PER_TILE*1 +: PAIRS_PER_TILE]),
    .act_in(act_east[3][0]),
    .act_tag_in(tag_east[3][0]),
    .act_out(act_east[3][1]),
    .act_tag_out(tag_east[3][1]),
    .wgt_in(wgt_south[2][1]),
    .drain_in(drain_net[2][1]),
    .wgt_out(),
    .drain_out(drain_south[TILE_BITS*1 +: TILE_BITS]),
    .scan_en,
    .scan_in(scan_net[2][1]),
    .scan_out(scan_out[TILE_CHAINS*1 +: TILE_CHAINS])
  );

  gemm_tile u_tile_3_2 (
    .clk,
    .rst_n(compute_rst_n),
    .step,
    .drain_shift(drain_shift[PAIRS_PER_TILE*2 +: PAIRS_PER_TILE]),
    .act_in(act_east[3][1]),
    .act_tag_in(tag_east[3][1]),
    .act_out(act_east[3][2]),
    .act_tag_out(tag_east[3][2]),
    .wgt_in(wgt_south[2][2]),
    .drain_in(drain_net[2][2]),
    .wgt_out(),
    .drain_out(drain_south[TILE_BITS*2 +: TILE_BITS]),
    .scan_en,
    .scan_in(scan_net[2][2]),
    .scan_out(scan_out[TILE_CHAINS*2 +: TILE_CHAINS])
  );

  gemm_tile u_tile_3_3 (
    .clk,
    .rst_n(compute_rst_n),
    .step,
    .drain_shift(drain_shift[PAIRS_PER_TILE*3 +: PAIRS_PER_TILE]),
    .act_in(act_east[3][2]),
    .act_tag_in(tag_east[3][2]),
    .act_out(),
    .act_tag_out(),
    .wgt_in(wgt_south[2][3]),
    .drain_in(drain_net[2][3]),
    .wgt_out(),
    .drain_out(drain_south[TILE_BITS*3 +: TILE_BITS]),
    .scan_en,
    .scan_in(scan_net[2][3]),
    .scan_out(scan_out[TILE_CHAINS*3 +: TILE_CHAINS])
  );

  // drain select
  logic                      dv_valid;
  logic [2*VALUE_BITS-1:0]   dv_data;
  logic [3:0]                dv_row;
  logic [3:0]                dv_pair;
  logic [3:0]                dv_colblock;
  logic                      dv_buffer;
  logic                      dv_block_end;
  logic                      dv_stream_end;

  gemm_drain_select u_drain_select (
    .clk,
    .rst_n(compute_rst_n),
    .cfg_shift,
    .drain_south,
    .drain_valid,
    .drain_row,
    .drain_pair,
    .drain_colblock,
    .drain_buffer,
    .drain_block_end,
    .drain_stream_end,
    .dv_valid,
    .dv_data,
    .dv_row,
    .dv_pair,
    .dv_colblock,
    .dv_buffer,
    .dv_block_end,
    .dv_stream_end
  );

  // statistics
  logic [1:0]  stat_ready;
  logic [1:0]  stat_stream_end;
  logic        stat_rd_set;
  logic [3:0]  stat_rd_row;
  logic [24:0] stat_mean_q9;
  logic [15:0] stat_m1;
  logic [4:0]  stat_e;
  logic [1:0]  stat_release;

  gemm_statistics u_statistics (
    .clk,
    .rst_n(compute_rst_n),
    .scan_en,
    .cfg_width,
    .cfg_eps,
    .dv_valid,
    .dv_data,
    .dv_row,
    .dv_pair,
    .dv_colblock,
    .dv_buffer,
    .dv_block_end,
    .dv_stream_end,
    .stat_ready,
    .stat_stream_end,
    .stat_rd_set,
    .stat_rd_row,
    .stat_mean_q9,
    .stat_m1,
    .stat_e,
    .stat_release
  );

  // buffer
  logic                        buf_rd_req;
  logic                        buf_rd_buffer;
  logic [3:0]                  buf_rd_colblock;
  logic [3:0]                  buf_rd_pair;
  logic [1:0]                  buf_rd_group;
  logic                        buf_rd_last;
  logic                        buf_rd_valid;
  logic [BUFFER_WORD_BITS-1:0] buf_rd_data;

  gemm_buffer u_buffer (
    .clk,
    .rst_n(compute_rst_n),
    .dv_valid,
    .dv_data,
    .dv_row,
    .dv_pair,
    .dv_colblock,
    .dv_buffer,
    .buf_filled,
    .buf_rd_req,
    .buf_rd_buffer,
    .buf_rd_colblock,
    .buf_rd_pair,
    .buf_rd_group,
    .buf_rd_last,
    .buf_rd_valid,
    .buf_rd_data
  );

  // normalize
  gemm_normalize u_normalize (
    .clk,
    .rst_n(compute_rst_n),
    .scan_en,
    .cfg_width,
    .stream_start,
    .stat_ready,
    .stat_stream_end,
    .stat_rd_set,
    .stat_rd_row,
    .stat_mean_q9,
    .stat_m1,
    .stat_e,
    .stat_release,
    .buf_filled,
    .buf_rd_req,
    .buf_rd_buffer,
    .buf_rd_colblock,
    .buf_rd_pair,
    .buf_rd_group,
    .buf_rd_last,
    .buf_rd_valid,
    .buf_rd_data,
    .gb_req,
    .gb_write,
    .gb_column,
    .gb_wdata,
    .gb_done,
    .gb_rdata,
    .res_valid,
    .res_data,
    .res_ready,
    .res_transfer,
    .stream_done
  );

endmodule
