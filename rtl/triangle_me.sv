module triangle_me #(
  parameter int CANDIDATES = 10
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fab_clk,
  input  logic         fab_rst_n,
  input  logic         pix_valid,
  output logic         pix_ready,
  input  logic [127:0] pix_data,
  input  logic         pix_last,
  output logic         res_valid,
  input  logic         res_ready,
  output logic [63:0]  res_data,
  output logic         res_last,
  input  logic [287:0] fab_in_data,
  output logic [287:0] fab_out_data,
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  logic rst_n;

  tme_reset_sync u_core_rst (
    .clk    (core_clk),
    .arst_n (core_rst_n),
    .rst_n  (rst_n)
  );

  // loader
  logic                loader_ready;
  logic [7:0]          lambda_t;
  logic [7:0]          lambda_d;
  logic [7:0]          width;
  logic [7:0]          height;
  logic [2:0]          slot_index;
  logic [6:0]          slot_bx;
  logic [7:0]          slot_by;
  logic signed [7:0]   slot_t_vx;
  logic signed [7:0]   slot_t_vy;
  logic signed [7:0]   slot_d_vx;
  logic signed [7:0]   slot_d_vy;
  logic [4:0]          block_count;
  logic [4:0]          twin_count;
  logic [4:0]          dwin_count;
  logic [4:0]          slot_done;
  logic [4:0]          temporal_done;
  logic [4:0]          disparity_done;
  logic [4:0]          finish_count;
  logic                tw_write_any;
  logic [5:0]          tw_write_row;
  logic [3:0]          tw_write;
  logic [3:0][1:0]     tw_write_col;
  logic [3:0]          tw_write_high;
  logic                dw_write_any;
  logic [4:0]          dw_write_row;
  logic [3:0]          dw_write;
  logic [3:0][2:0]     dw_write_col;
  logic [3:0]          dw_write_high;
  logic                cb_write;
  logic [6:0]          cb_write_addr;

  // read descriptor
  logic                rd_valid;
  logic                rd_bank;
  logic [1:0]          rd_rot;
  logic [2:0]          rd_shift;
  logic [3:0]          rd_row;
  logic                rd_cb_load;
  logic                rd_seed;
  logic                rd_first_group;
  logic                rd_last_group;
  logic signed [7:0]   rd_x0;
  logic signed [7:0]   rd_y;
  logic [3:0]          rd_lanes;

  // reads
  logic                tw_read;
  logic [5:0]          tw_read_row;
  logic                dw_read;
  logic [4:0]          dw_read_row;
  logic [3:0][2:0]     read_col;
`ifdef TME_W32
  logic [7:0]          read_skip;
`endif
  logic                cb_read;
  logic [6:0]          cb_read_addr;
  logic                nl_read;
  logic [6:0]          nl_read_addr;
  logic                nl_write;
  logic [6:0]          nl_write_addr;
  logic [31:0]         nl_write_data;
  logic [63:0]         nl_read_data;
  logic [255:0]        tw_rdata;
  logic [255:0]        dw_rdata;
  logic [127:0]        cb_rdata;

  // cost and result
  logic signed [7:0]   pred_t_vx;
  logic signed [7:0]   pred_t_vy;
  logic signed [7:0]   pred_d_vx;
  logic signed [7:0]   pred_d_vy;
  logic                sad_valid;
  logic [CANDIDATES*16-1:0] sad;
  logic                sad_bank;
  logic                sad_seed;
  logic                sad_first_group;
  logic                sad_last_group;
  logic signed [7:0]   sad_x0;
  logic signed [7:0]   sad_y;
  logic [3:0]          sad_lanes;
  logic                seed_best_valid;
  logic signed [7:0]   seed_best_vx;
  logic signed [7:0]   seed_best_vy;
  logic                win_valid;
  logic                win_bank;
  logic signed [7:0]   win_vx;
  logic signed [7:0]   win_vy;
  logic [16:0]         win_cost;
  logic                result_push;
  logic [63:0]         result_data;
  logic                result_last;
  logic                result_pop;
  logic                result_valid;
  logic                result_head_last;

  // no beat moves while the synchronized reset is low
  assign pix_ready = loader_ready & rst_n;
  assign res_valid = result_valid & rst_n;
  assign res_last = result_head_last & rst_n;

  // the chains are stitched in the layout
  assign scan_out = 9'd0;

  tme_loader u_loader (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .pix_valid      (pix_valid),
    .pix_ready      (loader_ready),
    .header         (pix_data[51:0]),
    .pix_last       (pix_last),
    .lambda_t       (lambda_t),
    .lambda_d       (lambda_d),
    .width          (width),
    .height         (height),
    .slot_index     (slot_index),
    .slot_bx        (slot_bx),
    .slot_by        (slot_by),
    .slot_t_vx      (slot_t_vx),
    .slot_t_vy      (slot_t_vy),
    .slot_d_vx      (slot_d_vx),
    .slot_d_vy      (slot_d_vy),
    .block_count    (block_count),
    .twin_count     (twin_count),
    .dwin_count     (dwin_count),
    .slot_done      (slot_done),
    .temporal_done  (temporal_done),
    .disparity_done (disparity_done),
    .finish_count   (finish_count),
    .block_reading  (rd_cb_load),
    .tw_write_any   (tw_write_any),
    .tw_write_row   (tw_write_row),
    .tw_write       (tw_write),
    .tw_write_col   (tw_write_col),
    .tw_write_high  (tw_write_high),
    .dw_write_any   (dw_write_any),
    .dw_write_row   (dw_write_row),
    .dw_write       (dw_write),
    .dw_write_col   (dw_write_col),
    .dw_write_high  (dw_write_high),
    .cb_write       (cb_write),
    .cb_write_addr  (cb_write_addr)
  );

  tme_ctrl #(
    .CANDIDATES (CANDIDATES)
  ) u_ctrl (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .block_count     (block_count),
    .twin_count      (twin_count),
    .dwin_count      (dwin_count),
    .slot_done       (slot_done),
    .temporal_done   (temporal_done),
    .disparity_done  (disparity_done),
    .finish_count    (finish_count),
    .slot_index      (slot_index),
    .slot_bx         (slot_bx),
    .slot_by         (slot_by),
    .slot_t_vx       (slot_t_vx),
    .slot_t_vy       (slot_t_vy),
    .slot_d_vx       (slot_d_vx),
    .slot_d_vy       (slot_d_vy),
    .width           (width),
    .height          (height),
    .rd_valid        (rd_valid),
    .rd_bank         (rd_bank),
    .rd_rot          (rd_rot),
    .rd_shift        (rd_shift),
    .rd_row          (rd_row),
    .rd_cb_load      (rd_cb_load),
    .rd_seed         (rd_seed),
    .rd_first_group  (rd_first_group),
    .rd_last_group   (rd_last_group),
    .rd_x0           (rd_x0),
    .rd_y            (rd_y),
    .rd_lanes        (rd_lanes),
    .tw_read         (tw_read),
    .tw_read_row     (tw_read_row),
    .dw_read         (dw_read),
    .dw_read_row     (dw_read_row),
    .read_col        (read_col),
`ifdef TME_W32
    .read_skip       (read_skip),
`endif
    .cb_read         (cb_read),
    .cb_read_addr    (cb_read_addr),
    .nl_read         (nl_read),
    .nl_read_addr    (nl_read_addr),
    .nl_write        (nl_write),
    .nl_write_addr   (nl_write_addr),
    .nl_write_data   (nl_write_data),
    .nl_read_data    (nl_read_data[31:0]),
    .pred_t_vx       (pred_t_vx),
    .pred_t_vy       (pred_t_vy),
    .pred_d_vx       (pred_d_vx),
    .pred_d_vy       (pred_d_vy),
    .seed_best_valid (seed_best_valid),
    .seed_best_vx    (seed_best_vx),
    .seed_best_vy    (seed_best_vy),
    .win_valid       (win_valid),
    .win_bank        (win_bank),
    .win_vx          (win_vx),
    .win_vy          (win_vy),
    .win_cost        (win_cost),
    .result_push     (result_push),
    .result_data     (result_data),
    .result_last     (result_last),
    .result_pop      (result_pop)
  );

  tme_array #(
    .CANDIDATES (CANDIDATES)
  ) u_array (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .rd_valid        (rd_valid),
    .rd_bank         (rd_bank),
    .rd_rot          (rd_rot),
    .rd_shift        (rd_shift),
    .rd_row          (rd_row),
    .rd_cb_load      (rd_cb_load),
    .rd_seed         (rd_seed),
    .rd_first_group  (rd_first_group),
    .rd_last_group   (rd_last_group),
    .rd_x0           (rd_x0),
    .rd_y            (rd_y),
    .rd_lanes        (rd_lanes),
    .tw_rdata        (tw_rdata),
    .dw_rdata        (dw_rdata),
    .cb_rdata        (cb_rdata),
    .sad_valid       (sad_valid),
    .sad             (sad),
    .sad_bank        (sad_bank),
    .sad_seed        (sad_seed),
    .sad_first_group (sad_first_group),
    .sad_last_group  (sad_last_group),
    .sad_x0          (sad_x0),
    .sad_y           (sad_y),
    .sad_lanes       (sad_lanes)
  );

  tme_cost #(
    .CANDIDATES (CANDIDATES)
  ) u_cost (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .lambda_t        (lambda_t),
    .lambda_d        (lambda_d),
    .pred_t_vx       (pred_t_vx),
    .pred_t_vy       (pred_t_vy),
    .pred_d_vx       (pred_d_vx),
    .pred_d_vy       (pred_d_vy),
    .sad_valid       (sad_valid),
    .sad             (sad),
    .sad_bank        (sad_bank),
    .sad_seed        (sad_seed),
    .sad_first_group (sad_first_group),
    .sad_last_group  (sad_last_group),
    .sad_x0          (sad_x0),
    .sad_y           (sad_y),
    .sad_lanes       (sad_lanes),
    .seed_best_valid (seed_best_valid),
    .seed_best_vx    (seed_best_vx),
    .seed_best_vy    (seed_best_vy),
    .win_valid       (win_valid),
    .win_bank        (win_bank),
    .win_vx          (win_vx),
    .win_vy          (win_vy),
    .win_cost        (win_cost)
  );

  tme_result u_result (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (result_push),
    .push_data (result_data),
    .push_last (result_last),
    .valid     (result_valid),
    .ready     (res_ready),
    .data      (res_data),
    .last      (result_head_last),
    .pop       (result_pop)
  );

  tme_passthru u_passthru (
    .fab_clk   (fab_clk),
    .fab_rst_n (fab_rst_n),
    .in_data   (fab_in_data),
    .out_data  (fab_out_data)
  );

  // bank address registers
  // the disparity read row stays a plain wire into its register, because the vertical offset of the
  // disparity search will be added and clamped on it
  logic [5:0] tw_row;
  logic [4:0] dw_row;

  tme_bank_row #(
    .ROW_BITS (6)
  ) u_tbank (
    .clk    (core_clk),
    .rd_en  (tw_read),
    .rd_row (tw_read_row),
    .wr_en  (tw_write_any),
    .wr_row (tw_write_row),
    .row    (tw_row)
  );

  tme_bank_row #(
    .ROW_BITS (5)
  ) u_dbank (
    .clk    (core_clk),
    .rd_en  (dw_read),
    .rd_row (dw_read_row),
    .wr_en  (dw_write_any),
    .wr_row (dw_write_row),
    .row    (dw_row)
  );

  // window banks
`ifdef TME_W32
  // the 64-bit word of base macro k is held by 32-bit macros 2k (pixels 0 to 3) and 2k+1 (pixels 4 to 7) at the
  // same column, so read_col[k] addresses both and the read data keeps its order
  tme_window_ram32 #(
    .COL_BITS (2)
  ) u_tw0 (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .row          (tw_row),
    .rd_en        (tw_read & ~read_skip[0]),
    .bank_read    (tw_read),
    .rd_col       (read_col[0][1:0]),
    .wr_en        (tw_write[0]),
    .wr_col       (tw_write_col[0]),
    .wr_high      (tw_write_high[0]),
    .wr_low_word  (pix_data[31:0]),
    .wr_high_word (pix_data[95:64]),
    .rd_data      (tw_rdata[31:0])
  );

  tme_window_ram32 #(
    .COL_BITS (2)
  ) u_tw1 (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .row          (tw_row),
    .rd_en        (tw_read & ~read_skip[1]),
    .bank_read    (tw_read),
    .rd_col       (read_col[0][1:0]),
    .wr_en        (tw_write[0]),
    .wr_col       (tw_write_col[0]),
    .wr_high      (tw_write_high[0]),
    .wr_low_word  (pix_data[63:32]),
    .wr_high_word (pix_data[127:96]),
    .rd_data      (tw_rdata[63:32])
  );

  tme_window_ram32 #(
    .COL_BITS (2)
  ) u_tw2 (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .row          (tw_row),
    .rd_en        (tw_read & ~read_skip[2]),
    .bank_read    (tw_read),
    .rd_col       (read_col[1][1:0]),
    .wr_en        (tw_write[1]),
    .wr_col       (tw_write_col[1]),
    .wr_high      (tw_write_high[1]),
    .wr_low_word  (pix_data[31:0]),
    .wr_high_word (pix_data[95:64]),
    .rd_data      (tw_rdata[95:64])
  );

  tme_window_ram32 #(
    .COL_BITS (2)
  ) u_tw3 (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .row          (tw_row),
    .rd_en        (tw_read & ~read_skip[3]),
    .bank_read    (tw_read),
    .rd_col       (read_col[1][1:0]),
    .wr_en        (tw_write[1]),
    .wr_col       (tw_write_col[1]),
    .wr_high      (tw_write_high[1]),
    .wr_low_word  (pix_data[63:32]),
    .wr_high_word (pix_data[127:96]),
    .rd_data      (tw_rdata[127:96])
  );

  tme_window_ram32 #(
    .COL_BITS (2)
  ) u_tw4 (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .row          (tw_row),
    .rd_en        (tw_read & ~read_skip[4]),
    .bank_read    (tw_read),
    .rd_col       (read_col[2][1:0]),
    .wr_en        (tw_write[2]),
    .wr_col       (tw_write_col[2]),
    .wr_high      (tw_write_high[2]),
    .wr_low_word  (pix_data[31:0]),
    .wr_high_word (pix_data[95:64]),
    .rd_data      (tw_rdata[159:128])
  );

  tme_window_ram32 #(
    .COL_BITS (2)
  ) u_tw5 (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .row          (tw_row),
    .rd_en        (tw_read & ~read_skip[5]),
    .bank_read    (tw_read),
    .rd_col       (read_col[2][1:0]),
    .wr_en        (tw_write[2]),
    .wr_col       (tw_write_col[2]),
    .wr_high      (tw_write_high[2]),
    .wr_low_word  (pix_data[63:32]),
    .wr_high_word (pix_data[127:96]),
    .rd_data      (tw_rdata[191:160])
  );

  tme_window_ram32 #(
    .COL_BITS (2)
  ) u_tw6 (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .row          (tw_row),
    .rd_en        (tw_read & ~read_skip[6]),
    .bank_read    (tw_read),
    .rd_col       (read_col[3][1:0]),
    .wr_en        (tw_write[3]),
    .wr_col       (tw_write_col[3]),
    .wr_high      (tw_write_high[3]),
    .wr_low_word  (pix_data[31:0]),
    .wr_high_word (pix_data[95:64]),
    .rd_data      (tw_rdata[223:192])
  );

  tme_window_ram32 #(
    .COL_BITS (2)
  ) u_tw7 (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .row          (tw_row),
    .rd_en        (tw_read & ~read_skip[7]),
    .bank_read    (tw_read),
    .rd_col       (read_col[3][1:0]),
    .wr_en        (tw_write[3]),
    .wr_col       (tw_write_col[3]),
    .wr_high      (tw_write_high[3]),
    .wr_low_word  (pix_data[63:32]),
    .wr_high_word (pix_data[127:96]),
    .rd_data      (tw_rdata[255:224])
  );

  tme_window_ram32 #(
    .COL_BITS (3)
  ) u_dw0 (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .row          (dw_row),
    .rd_en        (dw_read & ~read_skip[0]),
    .bank_read    (dw_read),
    .rd_col       (read_col[0]),
    .wr_en        (dw_write[0]),
    .wr_col       (dw_write_col[0]),
    .wr_high      (dw_write_high[0]),
    .wr_low_word  (pix_data[31:0]),
    .wr_high_word (pix_data[95:64]),
    .rd_data      (dw_rdata[31:0])
  );

  tme_window_ram32 #(
    .COL_BITS (3)
  ) u_dw1 (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .row          (dw_row),
    .rd_en        (dw_read & ~read_skip[1]),
    .bank_read    (dw_read),
    .rd_col       (read_col[0]),
    .wr_en        (dw_write[0]),
    .wr_col       (dw_write_col[0]),
    .wr_high      (dw_write_high[0]),
    .wr_low_word  (pix_data[63:32]),
    .wr_high_word (pix_data[127:96]),
    .rd_data      (dw_rdata[63:32])
  );

  tme_window_ram32 #(
    .COL_BITS (3)
  ) u_dw2 (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .row          (dw_row),
    .rd_en        (dw_read & ~read_skip[2]),
    .bank_read    (dw_read),
    .rd_col       (read_col[1]),
    .wr_en        (dw_write[1]),
    .wr_col       (dw_write_col[1]),
    .wr_high      (dw_write_high[1]),
    .wr_low_word  (pix_data[31:0]),
    .wr_high_word (pix_data[95:64]),
    .rd_data      (dw_rdata[95:64])
  );

  tme_window_ram32 #(
    .COL_BITS (3)
  ) u_dw3 (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .row          (dw_row),
    .rd_en        (dw_read & ~read_skip[3]),
    .bank_read    (dw_read),
    .rd_col       (read_col[1]),
    .wr_en        (dw_write[1]),
    .wr_col       (dw_write_col[1]),
    .wr_high      (dw_write_high[1]),
    .wr_low_word  (pix_data[63:32]),
    .wr_high_word (pix_data[127:96]),
    .rd_data      (dw_rdata[127:96])
  );

  tme_window_ram32 #(
    .COL_BITS (3)
  ) u_dw4 (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .row          (dw_row),
    .rd_en        (dw_read & ~read_skip[4]),
    .bank_read    (dw_read),
    .rd_col       (read_col[2]),
    .wr_en        (dw_write[2]),
    .wr_col       (dw_write_col[2]),
    .wr_high      (dw_write_high[2]),
    .wr_low_word  (pix_data[31:0]),
    .wr_high_word (pix_data[95:64]),
    .rd_data      (dw_rdata[159:128])
  );

  tme_window_ram32 #(
    .COL_BITS (3)
  ) u_dw5 (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .row          (dw_row),
    .rd_en        (dw_read & ~read_skip[5]),
    .bank_read    (dw_read),
    .rd_col       (read_col[2]),
    .wr_en        (dw_write[2]),
    .wr_col       (dw_write_col[2]),
    .wr_high      (dw_write_high[2]),
    .wr_low_word  (pix_data[63:32]),
    .wr_high_word (pix_data[127:96]),
    .rd_data      (dw_rdata[191:160])
  );

  tme_window_ram32 #(
    .COL_BITS (3)
  ) u_dw6 (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .row          (dw_row),
    .rd_en        (dw_read & ~read_skip[6]),
    .bank_read    (dw_read),
    .rd_col       (read_col[3]),
    .wr_en        (dw_write[3]),
    .wr_col       (dw_write_col[3]),
    .wr_high      (dw_write_high[3]),
    .wr_low_word  (pix_data[31:0]),
    .wr_high_word (pix_data[95:64]),
    .rd_data      (dw_rdata[223:192])
  );

  tme_window_ram32 #(
    .COL_BITS (3)
  ) u_dw7 (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .row          (dw_row),
    .rd_en        (dw_read & ~read_skip[7]),
    .bank_read    (dw_read),
    .rd_col       (read_col[3]),
    .wr_en        (dw_write[3]),
    .wr_col       (dw_write_col[3]),
    .wr_high      (dw_write_high[3]),
    .wr_low_word  (pix_data[63:32]),
    .wr_high_word (pix_data[127:96]),
    .rd_data      (dw_rdata[255:224])
  );
`else
  tme_window_ram #(
    .COL_BITS (2)
  ) u_tw0 (
    .clk     (core_clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .row     (tw_row),
    .rd_en   (tw_read),
    .rd_col  (read_col[0][1:0]),
    .wr_en   (tw_write[0]),
    .wr_col  (tw_write_col[0]),
    .wr_high (tw_write_high[0]),
    .wr_beat (pix_data),
    .rd_data (tw_rdata[63:0])
  );

  tme_window_ram #(
    .COL_BITS (2)
  ) u_tw1 (
    .clk     (core_clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .row     (tw_row),
    .rd_en   (tw_read),
    .rd_col  (read_col[1][1:0]),
    .wr_en   (tw_write[1]),
    .wr_col  (tw_write_col[1]),
    .wr_high (tw_write_high[1]),
    .wr_beat (pix_data),
    .rd_data (tw_rdata[127:64])
  );

  tme_window_ram #(
    .COL_BITS (2)
  ) u_tw2 (
    .clk     (core_clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .row     (tw_row),
    .rd_en   (tw_read),
    .rd_col  (read_col[2][1:0]),
    .wr_en   (tw_write[2]),
    .wr_col  (tw_write_col[2]),
    .wr_high (tw_write_high[2]),
    .wr_beat (pix_data),
    .rd_data (tw_rdata[191:128])
  );

  tme_window_ram #(
    .COL_BITS (2)
  ) u_tw3 (
    .clk     (core_clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .row     (tw_row),
    .rd_en   (tw_read),
    .rd_col  (read_col[3][1:0]),
    .wr_en   (tw_write[3]),
    .wr_col  (tw_write_col[3]),
    .wr_high (tw_write_high[3]),
    .wr_beat (pix_data),
    .rd_data (tw_rdata[255:192])
  );

  tme_window_ram #(
    .COL_BITS (3)
  ) u_dw0 (
    .clk     (core_clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .row     (dw_row),
    .rd_en   (dw_read),
    .rd_col  (read_col[0]),
    .wr_en   (dw_write[0]),
    .wr_col  (dw_write_col[0]),
    .wr_high (dw_write_high[0]),
    .wr_beat (pix_data),
    .rd_data (dw_rdata[63:0])
  );

  tme_window_ram #(
    .COL_BITS (3)
  ) u_dw1 (
    .clk     (core_clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .row     (dw_row),
    .rd_en   (dw_read),
    .rd_col  (read_col[1]),
    .wr_en   (dw_write[1]),
    .wr_col  (dw_write_col[1]),
    .wr_high (dw_write_high[1]),
    .wr_beat (pix_data),
    .rd_data (dw_rdata[127:64])
  );

  tme_window_ram #(
    .COL_BITS (3)
  ) u_dw2 (
    .clk     (core_clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .row     (dw_row),
    .rd_en   (dw_read),
    .rd_col  (read_col[2]),
    .wr_en   (dw_write[2]),
    .wr_col  (dw_write_col[2]),
    .wr_high (dw_write_high[2]),
    .wr_beat (pix_data),
    .rd_data (dw_rdata[191:128])
  );

  tme_window_ram #(
    .COL_BITS (3)
  ) u_dw3 (
    .clk     (core_clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .row     (dw_row),
    .rd_en   (dw_read),
    .rd_col  (read_col[3]),
    .wr_en   (dw_write[3]),
    .wr_col  (dw_write_col[3]),
    .wr_high (dw_write_high[3]),
    .wr_beat (pix_data),
    .rd_data (dw_rdata[255:192])
  );
`endif

  // current blocks and neighbor line
  tme_block_ram u_cb0 (
    .clk     (core_clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .rd_en   (cb_read),
    .rd_addr (cb_read_addr),
    .wr_en   (cb_write),
    .wr_addr (cb_write_addr),
    .wr_data (pix_data[63:0]),
    .rd_data (cb_rdata[63:0])
  );

  tme_block_ram u_cb1 (
    .clk     (core_clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .rd_en   (cb_read),
    .rd_addr (cb_read_addr),
    .wr_en   (cb_write),
    .wr_addr (cb_write_addr),
    .wr_data (pix_data[127:64]),
    .rd_data (cb_rdata[127:64])
  );

  tme_block_ram #(
    .DATA_BITS (32)
  ) u_nl (
    .clk     (core_clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .rd_en   (nl_read),
    .rd_addr (nl_read_addr),
    .wr_en   (nl_write),
    .wr_addr (nl_write_addr),
    .wr_data (nl_write_data),
    .rd_data (nl_read_data)
  );

endmodule
