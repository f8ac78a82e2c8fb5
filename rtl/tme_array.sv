module tme_array #(
  parameter int CANDIDATES = 8
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         rd_valid,
  input  logic                         rd_bank,
  input  logic [1:0]                   rd_rot,
  input  logic [2:0]                   rd_shift,
  input  logic [3:0]                   rd_row,
  input  logic                         rd_cb_load,
  input  logic                         rd_seed,
  input  logic                         rd_first_group,
  input  logic                         rd_last_group,
  input  logic signed [7:0]            rd_x0,
  input  logic signed [7:0]            rd_y,
  input  logic [3:0]                   rd_lanes,
  input  logic [255:0]                 tw_rdata,
  input  logic [255:0]                 dw_rdata,
  input  logic [127:0]                 cb_rdata,
  output logic                         sad_valid,
  output logic [CANDIDATES*16-1:0]     sad,
  output logic                         sad_bank,
  output logic                         sad_seed,
  output logic                         sad_first_group,
  output logic                         sad_last_group,
  output logic signed [7:0]            sad_x0,
  output logic signed [7:0]            sad_y,
  output logic [3:0]                   sad_lanes
);

  localparam int REFERENCE_PIXELS = 16 + CANDIDATES - 1;
  localparam int SPAN_PIXELS = REFERENCE_PIXELS + 7;

  // row descriptor, cycle 0
  logic       cycle0_valid;
  logic       cycle0_bank;
  logic [1:0] cycle0_rot;
  logic [2:0] cycle0_shift;
  logic [3:0] cycle0_row;
  logic       cycle0_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle0_valid <= 1'b0;
    end else begin
      cycle0_valid <= rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    cycle0_bank  <= rd_bank;
    cycle0_rot   <= rd_rot;
    cycle0_shift <= rd_shift;
    cycle0_row   <= rd_row;
    cycle0_load  <= rd_cb_load;
  end

  // row descriptor, cycle 1
  logic       cycle1_valid;
  logic       cycle1_bank;
  logic [1:0] cycle1_rot;
  logic [2:0] cycle1_shift;
  logic [3:0] cycle1_row;
  logic       cycle1_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle1_valid <= 1'b0;
    end else begin
      cycle1_valid <= cycle0_valid;
    end
  end

  always_ff @(posedge clk) begin
    cycle1_bank  <= cycle0_bank;
    cycle1_rot   <= cycle0_rot;
    cycle1_shift <= cycle0_shift;
    cycle1_row   <= cycle0_row;
    cycle1_load  <= cycle0_load;
  end

  // bank select and word rotate
  logic [255:0]              bank_rdata;
  logic [8*SPAN_PIXELS-1:0]  span_next;
  logic [8*SPAN_PIXELS-1:0]  cycle2_span;

  assign bank_rdata = cycle1_bank ? dw_rdata : tw_rdata;

  for (genvar pixel = 0; pixel < SPAN_PIXELS; pixel++) begin : g_rotate
    logic [1:0] macro;

    assign macro = cycle1_rot + 2'(pixel / 8);
    assign span_next[8*pixel +: 8] = bank_rdata[64*macro + 8*(pixel % 8) +: 8];
  end

  always_ff @(posedge clk) begin
    cycle2_span <= span_next;
  end

  // current-block buffer, one gated row per load
  logic [127:0] block_rows [16];

  for (genvar row = 0; row < 16; row++) begin : g_block_row
    logic         row_load;
    logic         row_clk;
    logic [127:0] pixels;

    assign row_load = cycle1_valid & cycle1_load & (cycle1_row == 4'(row));

    tme_clock_gate u_gate (
      .clk         (clk),
      .enable      (row_load),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      pixels <= cb_rdata;
    end

    assign block_rows[row] = pixels;
  end

  // row descriptor, cycle 2
  logic       cycle2_valid;
  logic [2:0] cycle2_shift;
  logic [3:0] cycle2_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle2_valid <= 1'b0;
    end else begin
      cycle2_valid <= cycle1_valid;
    end
  end

  always_ff @(posedge clk) begin
    cycle2_shift <= cycle1_shift;
    cycle2_row   <= cycle1_row;
  end

  // pixel shift
  logic [8*REFERENCE_PIXELS-1:0] reference_next;
  logic [8*REFERENCE_PIXELS-1:0] cycle3_reference;

  for (genvar pixel = 0; pixel < REFERENCE_PIXELS; pixel++) begin : g_shift
    logic [63:0] choices;

    assign choices = cycle2_span[8*pixel +: 64];
    assign reference_next[8*pixel +: 8] = choices[8*cycle2_shift +: 8];
  end

  always_ff @(posedge clk) begin
    cycle3_reference <= reference_next;
  end

  // the buffer row is read one cycle after its load, so a loaded row is already in place
  logic [127:0] cycle3_current;

  always_ff @(posedge clk) begin
    cycle3_current <= block_rows[cycle2_row];
  end

  // row flags, cycles 3 and 4
  logic cycle3_valid;
  logic cycle3_first;
  logic cycle3_last;
  logic cycle4_valid;
  logic cycle4_first;
  logic cycle4_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle3_valid <= 1'b0;
      cycle4_valid <= 1'b0;
    end else begin
      cycle3_valid <= cycle2_valid;
      cycle4_valid <= cycle3_valid;
    end
  end

  always_ff @(posedge clk) begin
    cycle3_first <= (cycle2_row == 4'd0);
    cycle3_last  <= (cycle2_row == 4'd15);
    cycle4_first <= cycle3_first;
    cycle4_last  <= cycle3_last;
  end

  // accumulator and result clocks
  logic accumulate_clk;
  logic result_clk;
  logic result_load;

  assign result_load = cycle4_valid & cycle4_last;

  tme_clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (cycle4_valid),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clk)
  );

  tme_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_load),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  // lanes
  for (genvar lane = 0; lane < CANDIDATES; lane++) begin : g_lane
    tme_lane u_lane (
      .clk            (clk),
      .accumulate_clk (accumulate_clk),
      .result_clk     (result_clk),
      .first_row      (cycle4_first),
      .current        (cycle3_current),
      .reference      (cycle3_reference[8*lane +: 128]),
      .sad            (sad[16*lane +: 16])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sad_valid <= 1'b0;
    end else begin
      sad_valid <= result_load;
    end
  end

  // group fields are taken from the row 15 descriptor, five cycles ahead of sad_valid,
  // so that the cost unit can prepare the seed rate; they hold for ten cycles after it
  logic group_load;

  assign group_load = rd_valid & (rd_row == 4'd15);

  always_ff @(posedge clk) begin
    if (group_load) begin
      sad_bank        <= rd_bank;
      sad_seed        <= rd_seed;
      sad_first_group <= rd_first_group;
      sad_last_group  <= rd_last_group;
      sad_x0          <= rd_x0;
      sad_y           <= rd_y;
      sad_lanes       <= rd_lanes;
    end
  end

endmodule
