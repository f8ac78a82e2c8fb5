module tme_ctrl #(
  parameter int CANDIDATES = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [4:0]        block_count,
  input  logic [4:0]        twin_count,
  input  logic [4:0]        dwin_count,
  output logic [4:0]        slot_done,
  output logic [4:0]        temporal_done,
  output logic [4:0]        disparity_done,
  output logic [4:0]        finish_count,
  output logic [2:0]        slot_index,
  input  logic [6:0]        slot_bx,
  input  logic [7:0]        slot_by,
  input  logic signed [7:0] slot_t_vx,
  input  logic signed [7:0] slot_t_vy,
  input  logic signed [7:0] slot_d_vx,
  input  logic signed [7:0] slot_d_vy,
  input  logic [7:0]        width,
  input  logic [7:0]        height,
  output logic              rd_valid,
  output logic              rd_bank,
  output logic [1:0]        rd_rot,
  output logic [2:0]        rd_shift,
  output logic [3:0]        rd_row,
  output logic              rd_cb_load,
  output logic              rd_seed,
  output logic              rd_first_group,
  output logic              rd_last_group,
  output logic signed [7:0] rd_x0,
  output logic signed [7:0] rd_y,
  output logic [3:0]        rd_lanes,
  output logic              tw_read,
  output logic [5:0]        tw_read_row,
  output logic              dw_read,
  output logic [4:0]        dw_read_row,
  output logic [3:0][2:0]   read_col,
`ifdef TME_W32
  output logic [7:0]        read_skip,
`endif
  output logic              cb_read,
  output logic [6:0]        cb_read_addr,
  output logic              nl_read,
  output logic [6:0]        nl_read_addr,
  output logic              nl_write,
  output logic [6:0]        nl_write_addr,
  output logic [31:0]       nl_write_data,
  input  logic [31:0]       nl_read_data,
  output logic signed [7:0] pred_t_vx,
  output logic signed [7:0] pred_t_vy,
  output logic signed [7:0] pred_d_vx,
  output logic signed [7:0] pred_d_vy,
  input  logic              seed_best_valid,
  input  logic signed [7:0] seed_best_vx,
  input  logic signed [7:0] seed_best_vy,
  input  logic              win_valid,
  input  logic              win_bank,
  input  logic signed [7:0] win_vx,
  input  logic signed [7:0] win_vy,
  input  logic [16:0]       win_cost,
  output logic              result_push,
  output logic [63:0]       result_data,
  output logic              result_last,
  input  logic              result_pop
);

  // groups of a candidate row, and the lanes of the last one
  localparam int TEMPORAL_GROUPS = (32 + CANDIDATES - 1) / CANDIDATES;
  localparam int DISPARITY_GROUPS = (128 + CANDIDATES - 1) / CANDIDATES;
  localparam int TEMPORAL_LAST_LANES = 32 - (TEMPORAL_GROUPS - 1) * CANDIDATES;
  localparam int DISPARITY_LAST_LANES = 128 - (DISPARITY_GROUPS - 1) * CANDIDATES;

  typedef enum logic [2:0] {
    IDLE,
    STALL,
    PREPARE,
    SEED,
    WAIT,
    SEARCH
  } state_t;

  typedef enum logic [1:0] {
    EMPTY,
    ISSUED,
    ARRIVING,
    READY
  } fetch_t;

  function automatic logic signed [7:0] clamp(input logic signed [7:0] value, input logic signed [7:0] low,
                                              input logic signed [7:0] high);
    if (value < low) begin
      return low;
    end else if (value > high) begin
      return high;
    end else begin
      return value;
    end
  endfunction

  function automatic logic signed [7:0] median(input logic signed [7:0] first, input logic signed [7:0] second,
                                               input logic signed [7:0] third);
    logic first_below_second;
    logic first_below_third;
    logic second_below_third;
    first_below_second = first < second;
    first_below_third = first < third;
    second_below_third = second < third;
    if (first_below_second) begin
      if (!first_below_third) begin
        return first;
      end else begin
        return second_below_third ? second : third;
      end
    end else begin
      if (!second_below_third) begin
        return second;
      end else begin
        return first_below_third ? first : third;
      end
    end
  endfunction

  state_t            state;
  fetch_t            fetch;
  logic [4:0]        start_count;
  logic              started;
  logic              upper_stored;
  logic [2:0]        credits;
  logic [4:0]        group;
  logic [3:0]        line;
  logic [7:0]        column;
  logic [5:0]        window_row;
  logic [5:0]        group_row;
  logic signed [7:0] row_x0;
  logic [7:0]        row_column;
  logic [7:0]        search_base;
  logic [7:0]        low_column;
  logic [7:0]        high_column;

  // current block
  logic [6:0]        block_bx;
  logic [7:0]        block_by;
  logic [2:0]        block_slot;
  logic signed [7:0] block_d_vx;
  logic signed [7:0] block_d_vy;
  logic signed [7:0] upper_d_vx;
  logic signed [7:0] upper_d_vy;
  logic              left_on;
  logic              upper_on;
  logic              upper_direct;

  // next block, fetched ahead with its upper neighbor
  logic [6:0]        next_bx;
  logic [7:0]        next_by;
  logic signed [7:0] next_t_vx;
  logic signed [7:0] next_t_vy;
  logic signed [7:0] next_d_vx;
  logic signed [7:0] next_d_vy;
  logic signed [7:0] next_upper_t_vx;
  logic signed [7:0] next_upper_t_vy;
  logic signed [7:0] next_upper_d_vx;
  logic signed [7:0] next_upper_d_vy;

  // winners
  logic signed [7:0] last_t_vx;
  logic signed [7:0] last_t_vy;
  logic signed [7:0] last_d_vx;
  logic signed [7:0] last_d_vy;
  logic [6:0]        result_bx;
  logic [7:0]        result_by;
  logic signed [7:0] result_t_vx;
  logic signed [7:0] result_t_vy;

  // clamped seeds of the phase
  logic signed [7:0] seed_vx [3];
  logic signed [7:0] seed_vy [3];

  // block start
  logic start_ok;
  logic dwin_ok;
  logic start_left_on;
  logic start_row_change;
  logic start_upper_on;
  logic start_upper_direct;

  assign start_ok = (fetch == READY) & (twin_count != start_count) & (credits >= 3'd2);
  assign dwin_ok = (dwin_count == start_count);
  assign start_left_on = started & (next_bx != 7'd0);
  assign start_row_change = started & (next_by != block_by);

  // an upper seed needs a block of another row since the reset; a column without a block since the reset holds
  // the zero vectors written after the reset
  assign start_upper_on = (next_by != 8'd0) & (upper_stored | start_row_change);
  assign start_upper_direct = started & (block_bx == next_bx);

  // phase ends
  logic row_end;
  logic temporal_row_end;
  logic disparity_row_end;
  logic search_end;
  logic row_last_group;
  logic next_last_group;

  assign row_end = (rd_row == 4'd15);
  assign temporal_row_end = (group == 5'(TEMPORAL_GROUPS - 1));
  assign disparity_row_end = (group == 5'(DISPARITY_GROUPS - 1));
  assign row_last_group = rd_bank ? disparity_row_end : temporal_row_end;
  assign next_last_group = rd_bank ? (group == 5'(DISPARITY_GROUPS - 2)) : (group == 5'(TEMPORAL_GROUPS - 2));
  assign search_end = (state == SEARCH) & row_end & rd_last_group;

  // next phase
  logic prepare;
  logic prepare_bank;
  logic start;

  // a seed phase opens with one cycle without a read, in which the predictor and the first seed address
  // are formed from the clamped seeds; phases alternate between the banks
  assign prepare_bank = ~rd_bank;

  always_comb begin
    prepare = 1'b0;
    start = 1'b0;
    case (state)
      IDLE: begin
        start = start_ok;
        prepare = start_ok;
      end
      STALL: begin
        prepare = dwin_ok;
      end
      SEARCH: begin
        if (search_end) begin
          if (rd_bank) begin
            start = start_ok;
            prepare = start_ok;
          end else begin
            prepare = dwin_ok;
          end
        end
      end
      default: begin
      end
    endcase
  end

  // seeds of the next phase: left, upper, co-located, each clamped to the vector range
  logic signed [7:0] source_vx [3];
  logic signed [7:0] source_vy [3];
  logic              source_left_on;
  logic              source_upper_on;
  logic              source_upper_direct;
  logic signed [7:0] source_last_vx;
  logic signed [7:0] source_last_vy;
  logic signed [7:0] source_upper_vx;
  logic signed [7:0] source_upper_vy;
  logic signed [7:0] range_x;
  logic signed [7:0] range_y;

  assign source_left_on = prepare_bank ? left_on : start_left_on;
  assign source_upper_on = prepare_bank ? upper_on : start_upper_on;
  assign source_upper_direct = prepare_bank ? upper_direct : start_upper_direct;
  assign source_last_vx = prepare_bank ? last_d_vx : last_t_vx;
  assign source_last_vy = prepare_bank ? last_d_vy : last_t_vy;
  assign source_upper_vx = source_upper_direct ? source_last_vx : (prepare_bank ? upper_d_vx : next_upper_t_vx);
  assign source_upper_vy = source_upper_direct ? source_last_vy : (prepare_bank ? upper_d_vy : next_upper_t_vy);
  assign source_vx[0] = source_left_on ? source_last_vx : 8'sd0;
  assign source_vy[0] = source_left_on ? source_last_vy : 8'sd0;
  assign source_vx[1] = source_upper_on ? source_upper_vx : 8'sd0;
  assign source_vy[1] = source_upper_on ? source_upper_vy : 8'sd0;
  assign source_vx[2] = prepare_bank ? block_d_vx : next_t_vx;
  assign source_vy[2] = prepare_bank ? block_d_vy : next_t_vy;
  assign range_x = prepare_bank ? 8'sd120 : 8'sd56;
  assign range_y = prepare_bank ? 8'sd8 : 8'sd24;

  always_ff @(posedge clk) begin
    if (prepare) begin
      for (int seed = 0; seed < 3; seed++) begin
        seed_vx[seed] <= clamp(source_vx[seed], -range_x, range_x);
        seed_vy[seed] <= clamp(source_vy[seed], -range_y, range_y);
      end
    end
  end

  // predictor
  always_ff @(posedge clk) begin
    if ((state == PREPARE) & ~rd_bank) begin
      pred_t_vx <= median(seed_vx[0], seed_vx[1], seed_vx[2]);
      pred_t_vy <= median(seed_vy[0], seed_vy[1], seed_vy[2]);
    end
  end

  always_ff @(posedge clk) begin
    if ((state == PREPARE) & rd_bank) begin
      pred_d_vx <= median(seed_vx[0], seed_vx[1], seed_vx[2]);
      pred_d_vy <= median(seed_vy[0], seed_vy[1], seed_vy[2]);
    end
  end

  // center of the search from the best seed
  logic signed [7:0] center_x;
  logic signed [7:0] center_y;

  assign center_x = rd_bank ? clamp(seed_best_vx, -8'sd56, 8'sd57) : clamp(seed_best_vx, -8'sd40, 8'sd41);

  // window column of the first search group; the clamped cases come from registers, so that the
  // compare and the add run side by side
  logic       center_low;
  logic       center_high;
  logic [7:0] center_column;

  assign center_low = rd_bank ? (seed_best_vx < -8'sd56) : (seed_best_vx < -8'sd40);
  assign center_high = rd_bank ? (seed_best_vx > 8'sd57) : (seed_best_vx > 8'sd41);
  assign center_column = center_low ? low_column : (center_high ? high_column : search_base + seed_best_vx);
  assign center_y = rd_bank ? clamp(seed_best_vy, -8'sd6, 8'sd6) : clamp(seed_best_vy, -8'sd16, 8'sd17);

  // next group
  logic              group_load;
  logic signed [7:0] group_x0;
  logic signed [7:0] group_y;
  logic [7:0]        group_column;
  logic [5:0]        group_row_next;
  logic [3:0]        group_lanes;
  logic              group_seed;
  logic              group_first;
  logic              group_last;
  logic              group_cb_load;
  logic [4:0]        group_index;
  logic [3:0]        group_line;
  logic [1:0]        seed_index;
  logic [3:0]        last_lanes;
  logic signed [7:0] seed_x;
  logic signed [7:0] seed_y;
  logic [7:0]        block_offset;
  state_t            state_next;

  assign block_offset = {block_bx[3:0], 4'd0};
  assign last_lanes = rd_bank ? 4'(DISPARITY_LAST_LANES) : 4'(TEMPORAL_LAST_LANES);
  assign seed_index = (state == PREPARE) ? 2'd0 : (group[0] ? 2'd2 : 2'd1);
  assign seed_x = (seed_index == 2'd2) ? seed_vx[2] : (seed_index == 2'd1) ? seed_vx[1] : seed_vx[0];
  assign seed_y = (seed_index == 2'd2) ? seed_vy[2] : (seed_index == 2'd1) ? seed_vy[1] : seed_vy[0];

  always_comb begin
    state_next = state;
    group_load = 1'b0;
    group_x0 = seed_x;
    group_y = seed_y;
    group_column = block_offset + seed_x;
    group_row_next = 6'(seed_y + (rd_bank ? 8'sd8 : 8'sd24));
    group_lanes = 4'd1;
    group_seed = 1'b1;
    group_first = (state == PREPARE);
    group_last = (state == SEED) & (group == 5'd1);
    group_cb_load = (state == PREPARE) & ~rd_bank;
    group_index = (state == PREPARE) ? 5'd0 : group + 5'd1;
    group_line = 4'd0;
    case (state)
      IDLE, STALL: begin
        if (prepare) begin
          state_next = PREPARE;
        end
      end
      PREPARE: begin
        state_next = SEED;
        group_load = 1'b1;
      end
      SEED: begin
        if (row_end) begin
          if (group == 5'd2) begin
            state_next = WAIT;
          end else begin
            group_load = 1'b1;
          end
        end
      end
      WAIT: begin
        if (seed_best_valid) begin
          state_next = SEARCH;
          group_load = 1'b1;
          group_x0 = center_x - (rd_bank ? 8'sd64 : 8'sd16);
          group_y = center_y - (rd_bank ? 8'sd2 : 8'sd8);
          group_column = center_column;
          group_row_next = 6'(center_y + (rd_bank ? 8'sd6 : 8'sd16));
          group_lanes = 4'(CANDIDATES);
          group_seed = 1'b0;
          group_first = 1'b0;
          group_last = 1'b0;
          group_cb_load = 1'b0;
          group_index = 5'd0;
          group_line = 4'd0;
        end
      end
      SEARCH: begin
        if (row_end) begin
          group_seed = 1'b0;
          group_first = 1'b0;
          group_cb_load = 1'b0;
          if (search_end) begin
            state_next = prepare ? PREPARE : (rd_bank ? IDLE : STALL);
          end else if (!row_last_group) begin
            group_load = 1'b1;
            group_x0 = rd_x0 + 8'(CANDIDATES);
            group_y = rd_y;
            group_column = column + 8'(CANDIDATES);
            group_row_next = group_row;
            group_lanes = next_last_group ? last_lanes : 4'(CANDIDATES);
            group_last = next_last_group & (line == (rd_bank ? 4'd4 : 4'd15));
            group_index = group + 5'd1;
            group_line = line;
          end else begin
            group_load = 1'b1;
            group_x0 = row_x0;
            group_y = rd_y + 8'sd1;
            group_column = row_column;
            group_row_next = group_row + 6'd1;
            group_lanes = 4'(CANDIDATES);
            group_last = 1'b0;
            group_index = 5'd0;
            group_line = line + 4'd1;
          end
        end
      end
      default: begin
      end
    endcase
  end

  // read words: word k of the span comes from macro (rot + k) mod 4
  logic [1:0] group_rot;
  logic [2:0] group_word;
  logic [3:0][2:0] group_col;

  assign group_rot = group_column[4:3];
  assign group_word = rd_bank ? group_column[7:5] : {1'b0, group_column[6:5]};

  // macro m reads column (w0 + 3 - m) div 4 of its bank; for the first search group that sum is formed from
  // the best seed directly, which keeps the seed turnaround inside one cycle
  for (genvar macro = 0; macro < 4; macro++) begin : g_col
    logic [2:0] word;
    logic [2:0] center_word;

    if (macro == 3) begin : g_last
      assign word = group_word;
    end else begin : g_carry
      assign word = group_word + ((group_rot > 2'(macro)) ? 3'd1 : 3'd0);
    end

    always_comb begin
      if (center_low) begin
        center_word = 3'((low_column + 8'(8 * (3 - macro))) >> 5);
      end else if (center_high) begin
        center_word = 3'((high_column + 8'(8 * (3 - macro))) >> 5);
      end else begin
        center_word = 3'((search_base + seed_best_vx + 8'(8 * (3 - macro))) >> 5);
      end
    end

    assign group_col[macro] = (state == WAIT) ? (rd_bank ? center_word : {1'b0, center_word[1:0]})
                                              : (rd_bank ? word : {1'b0, word[1:0]});
  end

`ifdef TME_W32
  // read skip
  // a read of eight 32-bit words gives the array at most 25 pixels from the group's first pixel on, so the word
  // just below the one that holds that pixel is never used. its macro is left out of the read to save the access
  logic [7:0] first_word;
  logic [7:0] group_skip;

  assign first_word = 8'd1 << group_column[4:2];
  assign group_skip = {first_word[0], first_word[7:1]};
`endif

  // sequencer state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= IDLE;
      rd_valid   <= 1'b0;
      rd_cb_load <= 1'b0;
      rd_bank    <= 1'b1;
      rd_row     <= 4'd0;
    end else begin
      state <= state_next;
      if (prepare) begin
        rd_bank <= prepare_bank;
      end
      if (group_load) begin
        rd_row <= 4'd0;
      end else if (rd_valid) begin
        rd_row <= rd_row + 4'd1;
      end
      if (group_load) begin
        rd_valid   <= 1'b1;
        rd_cb_load <= group_cb_load;
      end else if (row_end) begin
        rd_valid   <= 1'b0;
        rd_cb_load <= 1'b0;
      end
    end
  end

  // read descriptor and addresses
  always_ff @(posedge clk) begin
    if (group_load) begin
      rd_rot         <= group_rot;
      rd_shift       <= group_column[2:0];
      rd_seed        <= group_seed;
      rd_first_group <= group_first;
      rd_last_group  <= group_last;
      rd_x0          <= group_x0;
      rd_y           <= group_y;
      rd_lanes       <= group_lanes;
      read_col       <= group_col;
`ifdef TME_W32
      read_skip      <= group_skip;
`endif
      column         <= group_column;
      window_row     <= group_row_next;
      group_row      <= group_row_next;
      group          <= group_index;
      line           <= group_line;
    end else if (rd_valid) begin
      window_row <= window_row + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if ((state == WAIT) & seed_best_valid) begin
      row_x0     <= group_x0;
      row_column <= group_column;
    end
  end

  always_ff @(posedge clk) begin
    if (state == PREPARE) begin
      search_base <= block_offset - (rd_bank ? 8'd64 : 8'd16);
      low_column  <= block_offset - (rd_bank ? 8'd120 : 8'd56);
      high_column <= block_offset + (rd_bank ? 8'd249 : 8'd25);
    end
  end

  assign tw_read = rd_valid & ~rd_bank;
  assign dw_read = rd_valid & rd_bank;
  assign tw_read_row = window_row;
  assign dw_read_row = window_row[4:0];
  assign cb_read = rd_cb_load;
  assign cb_read_addr = {block_slot, rd_row};

  // block counts and result credits
  logic slot_end;

  assign slot_end = (state == SEED) & row_end & rd_cb_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_count    <= 5'd0;
      started        <= 1'b0;
      upper_stored   <= 1'b0;
      slot_done      <= 5'd0;
      temporal_done  <= 5'd0;
      disparity_done <= 5'd0;
      finish_count   <= 5'd0;
      credits        <= 3'd4;
    end else begin
      if (start) begin
        start_count <= start_count + 5'd1;
        started     <= 1'b1;
        if (start_row_change) begin
          upper_stored <= 1'b1;
        end
      end
      if (slot_end) begin
        slot_done <= slot_done + 5'd1;
      end
      if (search_end & ~rd_bank) begin
        temporal_done <= temporal_done + 5'd1;
      end
      if (search_end & rd_bank) begin
        disparity_done <= disparity_done + 5'd1;
      end
      if (win_valid & win_bank) begin
        finish_count <= finish_count + 5'd1;
      end
      credits <= credits - (start ? 3'd2 : 3'd0) + (result_pop ? 3'd1 : 3'd0);
    end
  end

  // next block and its upper neighbor, read once the block two back has stored its vectors
  logic [4:0] unfinished;
  logic       fetch_go;
  logic       fetch_clk;
  logic       block_clk;

  assign unfinished = start_count - finish_count;
  assign fetch_go = (fetch == EMPTY) & (block_count != start_count) & (unfinished <= 5'd1) & ~nl_write;
  assign slot_index = start_count[2:0];
  assign nl_read = fetch_go;
  assign nl_read_addr = slot_bx;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch <= EMPTY;
    end else begin
      case (fetch)
        EMPTY: begin
          if (fetch_go) begin
            fetch <= ISSUED;
          end
        end
        ISSUED: begin
          fetch <= ARRIVING;
        end
        ARRIVING: begin
          fetch <= READY;
        end
        default: begin
          if (start) begin
            fetch <= EMPTY;
          end
        end
      endcase
    end
  end

  tme_clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (fetch_go | (fetch == ARRIVING)),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    if (fetch == ARRIVING) begin
      next_upper_t_vx <= nl_read_data[7:0];
      next_upper_t_vy <= nl_read_data[15:8];
      next_upper_d_vx <= nl_read_data[23:16];
      next_upper_d_vy <= nl_read_data[31:24];
    end else begin
      next_bx   <= slot_bx;
      next_by   <= slot_by;
      next_t_vx <= slot_t_vx;
      next_t_vy <= slot_t_vy;
      next_d_vx <= slot_d_vx;
      next_d_vy <= slot_d_vy;
    end
  end

  tme_clock_gate u_block_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  always_ff @(posedge block_clk) begin
    block_bx     <= next_bx;
    block_by     <= next_by;
    block_slot   <= start_count[2:0];
    block_d_vx   <= next_d_vx;
    block_d_vy   <= next_d_vy;
    upper_d_vx   <= next_upper_d_vx;
    upper_d_vy   <= next_upper_d_vy;
    left_on      <= start_left_on;
    upper_on     <= start_upper_on;
    upper_direct <= start_upper_direct;
  end

  // winners, result beats and the neighbor store
  logic temporal_win;
  logic disparity_win;

  assign temporal_win = win_valid & ~win_bank;
  assign disparity_win = win_valid & win_bank;

  always_ff @(posedge clk) begin
    if (temporal_win) begin
      last_t_vx   <= win_vx;
      last_t_vy   <= win_vy;
      result_bx   <= block_bx;
      result_by   <= block_by;
      result_t_vx <= win_vx;
      result_t_vy <= win_vy;
    end
  end

  always_ff @(posedge clk) begin
    if (disparity_win) begin
      last_d_vx <= win_vx;
      last_d_vy <= win_vy;
    end
  end

  logic [6:0] beat_bx;
  logic [7:0] beat_by;

  assign beat_bx = win_bank ? result_bx : block_bx;
  assign beat_by = win_bank ? result_by : block_by;
  assign result_push = win_valid;
  assign result_data = {7'd0, win_bank, beat_by, 1'b0, beat_bx, 7'd0, win_cost, win_vy, win_vx};
  assign result_last = win_bank & ({1'b0, result_bx} == width - 8'd1) & (result_by == height - 8'd1);

  // the neighbor store is undefined after a reset: its 128 words take zero vectors in the first 128 cycles, while
  // the writes hold off the first read and no block can yet have finished
  logic [7:0] clear_count;
  logic       clearing;

  assign clearing = ~clear_count[7];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_count <= 8'd0;
    end else if (clearing) begin
      clear_count <= clear_count + 8'd1;
    end
  end

  assign nl_write = disparity_win | clearing;
  assign nl_write_addr = clearing ? clear_count[6:0] : result_bx;
  assign nl_write_data = clearing ? 32'd0 : {win_vy, win_vx, result_t_vy, result_t_vx};

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(clearing && disparity_win));
    end
  end

endmodule
