module tme_cost #(
  parameter int CANDIDATES = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [7:0]               lambda_t,
  input  logic [7:0]               lambda_d,
  input  logic signed [7:0]        pred_t_vx,
  input  logic signed [7:0]        pred_t_vy,
  input  logic signed [7:0]        pred_d_vx,
  input  logic signed [7:0]        pred_d_vy,
  input  logic                     sad_valid,
  input  logic [CANDIDATES*16-1:0] sad,
  input  logic                     sad_bank,
  input  logic                     sad_seed,
  input  logic                     sad_first_group,
  input  logic                     sad_last_group,
  input  logic signed [7:0]        sad_x0,
  input  logic signed [7:0]        sad_y,
  input  logic [3:0]               sad_lanes,
  output logic                     seed_best_valid,
  output logic signed [7:0]        seed_best_vx,
  output logic signed [7:0]        seed_best_vy,
  output logic                     win_valid,
  output logic                     win_bank,
  output logic signed [7:0]        win_vx,
  output logic signed [7:0]        win_vy,
  output logic [16:0]              win_cost
);

  // the group fields change five cycles before sad_valid and hold for ten cycles after it,
  // and the lane SADs hold for fifteen. The rates of lane 0 follow the fields three cycles
  // later, so the serializer reads fields, SADs and the y rate without copies

  // offsets of lane 0 from the predictor
  logic [7:0]        group_lambda;
  logic signed [7:0] predictor_x;
  logic signed [7:0] predictor_y;
  logic signed [8:0] offset_x;
  logic signed [8:0] offset_y;

  assign group_lambda = sad_bank ? lambda_d : lambda_t;
  assign predictor_x = sad_bank ? pred_d_vx : pred_t_vx;
  assign predictor_y = sad_bank ? pred_d_vy : pred_t_vy;

  always_ff @(posedge clk) begin
    offset_x <= {sad_x0[7], sad_x0} - {predictor_x[7], predictor_x};
    offset_y <= {sad_y[7], sad_y} - {predictor_y[7], predictor_y};
  end

  // code length prefixes of lane 0
  logic [3:0] prefix_x_next;
  logic [3:0] prefix_y_next;
  logic [3:0] prefix_x;
  logic [3:0] prefix_y;

  tme_code_length u_length_x (
    .value  (offset_x),
    .prefix (prefix_x_next)
  );

  tme_code_length u_length_y (
    .value  (offset_y),
    .prefix (prefix_y_next)
  );

  always_ff @(posedge clk) begin
    prefix_x <= prefix_x_next;
    prefix_y <= prefix_y_next;
  end

  // rate of each component of lane 0, with a code length of 2 * prefix + 1
  logic [12:0] seed_rate_x;
  logic [12:0] rate_y;

  always_ff @(posedge clk) begin
    seed_rate_x <= 13'(group_lambda) * 13'({prefix_x, 1'b1});
    rate_y      <= 13'(group_lambda) * 13'({prefix_y, 1'b1});
  end

  // serializer, one lane a cycle from sad_valid on
  logic       serial_busy;
  logic [3:0] serial_lane;
  logic       serial_active;
  logic       serial_final;
  logic       seed_start;

  assign seed_start = sad_valid & sad_seed;
  assign serial_active = (sad_valid & ~sad_seed) | serial_busy;
  assign serial_final = 5'(serial_lane) + 5'd1 >= 5'(sad_lanes);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      serial_busy <= 1'b0;
      serial_lane <= 4'd0;
    end else if (serial_active) begin
      serial_busy <= ~serial_final;
      serial_lane <= serial_final ? 4'd0 : serial_lane + 4'd1;
    end
  end

  // lane offset, code length prefix and SAD
  logic signed [8:0] lane_offset_x;
  logic [3:0]        lane_prefix_x_next;
  logic              lane_valid;
  logic              lane_bank;
  logic              lane_last;
  logic signed [7:0] lane_vx;
  logic signed [7:0] lane_vy;
  logic [3:0]        lane_prefix_x;
  logic [15:0]       lane_sad;

  assign lane_offset_x = offset_x + 9'(serial_lane);

  tme_code_length u_lane_length_x (
    .value  (lane_offset_x),
    .prefix (lane_prefix_x_next)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= serial_active;
    end
  end

  // lane select without an index past the last lane
  logic [15:0] lane_sad_next;

  always_comb begin
    lane_sad_next = 16'd0;
    for (int lane = 0; lane < CANDIDATES; lane++) begin
      if (serial_lane == 4'(lane)) lane_sad_next = sad[16*lane +: 16];
    end
  end

  always_ff @(posedge clk) begin
    lane_bank     <= sad_bank;
    lane_last     <= serial_final & sad_last_group;
    lane_vx       <= sad_x0 + 8'(serial_lane);
    lane_vy       <= sad_y;
    lane_prefix_x <= lane_prefix_x_next;
    lane_sad      <= lane_sad_next;
  end

  // lane rate
  logic              rate_valid;
  logic              rate_bank;
  logic              rate_last;
  logic signed [7:0] rate_vx;
  logic signed [7:0] rate_vy;
  logic [15:0]       rate_sad;
  logic [13:0]       rate_term;
  logic [7:0]        lane_lambda;

  assign lane_lambda = lane_bank ? lambda_d : lambda_t;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rate_valid <= 1'b0;
    end else begin
      rate_valid <= lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    rate_bank <= lane_bank;
    rate_last <= lane_last;
    rate_vx   <= lane_vx;
    rate_vy   <= lane_vy;
    rate_sad  <= lane_sad;
    rate_term <= 14'(lane_lambda) * 14'({lane_prefix_x, 1'b1}) + 14'(rate_y);
  end

  // candidate cost, from a seed or from the serializer
  logic              candidate_valid;
  logic              candidate_bank;
  logic              candidate_restart;
  logic              candidate_seed_last;
  logic              candidate_search_last;
  logic signed [7:0] candidate_vx;
  logic signed [7:0] candidate_vy;
  logic [16:0]       candidate_cost;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= seed_start | rate_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (seed_start) begin
      candidate_bank        <= sad_bank;
      candidate_restart     <= sad_first_group;
      candidate_seed_last   <= sad_last_group;
      candidate_search_last <= 1'b0;
      candidate_vx          <= sad_x0;
      candidate_vy          <= sad_y;
      candidate_cost        <= 17'(sad[15:0]) + 17'(seed_rate_x) + 17'(rate_y);
    end else begin
      candidate_bank        <= rate_bank;
      candidate_restart     <= 1'b0;
      candidate_seed_last   <= 1'b0;
      candidate_search_last <= rate_last;
      candidate_vx          <= rate_vx;
      candidate_vy          <= rate_vy;
      candidate_cost        <= 17'(rate_sad) + 17'(rate_term);
    end
  end

  // running best, replaced only on a strictly lower cost. One register serves both banks,
  // because the last lane of a search is compared five cycles before the next seed can be
  logic [16:0]       best_cost;
  logic signed [7:0] best_vx;
  logic signed [7:0] best_vy;
  logic              replace;
  logic [16:0]       next_cost;
  logic signed [7:0] next_vx;
  logic signed [7:0] next_vy;

  assign replace = candidate_restart | (candidate_cost < best_cost);
  assign next_cost = replace ? candidate_cost : best_cost;
  assign next_vx = replace ? candidate_vx : best_vx;
  assign next_vy = replace ? candidate_vy : best_vy;

  always_ff @(posedge clk) begin
    if (candidate_valid & replace) begin
      best_cost <= candidate_cost;
      best_vx   <= candidate_vx;
      best_vy   <= candidate_vy;
    end
  end

  // best seed and winner
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seed_best_valid <= 1'b0;
      win_valid       <= 1'b0;
    end else begin
      seed_best_valid <= candidate_valid & candidate_seed_last;
      win_valid       <= candidate_valid & candidate_search_last;
    end
  end

  // the best seed stays in the running best until the first search lane is compared
  assign seed_best_vx = best_vx;
  assign seed_best_vy = best_vy;

  always_ff @(posedge clk) begin
    if (candidate_valid & candidate_search_last) begin
      win_bank <= candidate_bank;
      win_vx   <= next_vx;
      win_vy   <= next_vy;
      win_cost <= next_cost;
    end
  end

endmodule
