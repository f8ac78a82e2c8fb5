module tme_lane (
  input  logic         clk,
  input  logic         accumulate_clk,
  input  logic         result_clk,
  input  logic         first_row,
  input  logic [127:0] current,
  input  logic [127:0] reference,
  output logic [15:0]  sad
);

  // absolute differences as ones' complement and a carry, so the +1 joins the adder tree
  logic [7:0] difference [16];
  logic       increment [16];

  for (genvar pixel = 0; pixel < 16; pixel++) begin : g_difference
    logic [7:0] current_pixel;
    logic [7:0] reference_pixel;
    logic [8:0] sum;

    assign current_pixel = current[8*pixel +: 8];
    assign reference_pixel = reference[8*pixel +: 8];
    assign sum = {1'b0, current_pixel} + {1'b0, ~reference_pixel};
    assign difference[pixel] = sum[7:0] ^ {8{~sum[8]}};
    assign increment[pixel] = sum[8];
  end

  // sums of four, cycle 3
  logic [9:0] quarter_sum [4];

  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_quarter
    logic [9:0] differences;
    logic [2:0] increments;

    assign differences = 10'(difference[4*quarter]) + 10'(difference[4*quarter+1]) + 10'(difference[4*quarter+2]) + 10'(difference[4*quarter+3]);
    assign increments = 3'(increment[4*quarter]) + 3'(increment[4*quarter+1]) + 3'(increment[4*quarter+2]) + 3'(increment[4*quarter+3]);

    always_ff @(posedge clk) begin
      quarter_sum[quarter] <= differences + 10'(increments);
    end
  end

  // row total and accumulation, cycle 4
  logic [15:0] accumulator;
  logic [15:0] base;
  logic [15:0] total;

  assign base = first_row ? 16'd0 : accumulator;
  assign total = base + 16'(quarter_sum[0]) + 16'(quarter_sum[1]) + 16'(quarter_sum[2]) + 16'(quarter_sum[3]);

  always_ff @(posedge accumulate_clk) begin
    accumulator <= total;
  end

  always_ff @(posedge result_clk) begin
    sad <= total;
  end

endmodule
