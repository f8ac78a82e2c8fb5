module tme_loader (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              pix_valid,
  output logic              pix_ready,
  input  logic [51:0]       header,
  input  logic              pix_last,
  output logic [7:0]        lambda_t,
  output logic [7:0]        lambda_d,
  output logic [7:0]        width,
  output logic [7:0]        height,
  input  logic [2:0]        slot_index,
  output logic [6:0]        slot_bx,
  output logic [7:0]        slot_by,
  output logic signed [7:0] slot_t_vx,
  output logic signed [7:0] slot_t_vy,
  output logic signed [7:0] slot_d_vx,
  output logic signed [7:0] slot_d_vy,
  output logic [4:0]        block_count,
  output logic [4:0]        twin_count,
  output logic [4:0]        dwin_count,
  input  logic [4:0]        slot_done,
  input  logic [4:0]        temporal_done,
  input  logic [4:0]        disparity_done,
  input  logic [4:0]        finish_count,
  input  logic              block_reading,
  output logic              tw_write_any,
  output logic [5:0]        tw_write_row,
  output logic [3:0]        tw_write,
  output logic [3:0][1:0]   tw_write_col,
  output logic [3:0]        tw_write_high,
  output logic              dw_write_any,
  output logic [4:0]        dw_write_row,
  output logic [3:0]        dw_write,
  output logic [3:0][2:0]   dw_write_col,
  output logic [3:0]        dw_write_high,
  output logic              cb_write,
  output logic [6:0]        cb_write_addr
);

  typedef enum logic [2:0] {
    HEADER,
    ROWS,
    TEMPORAL,
    DISPARITY,
    DISCARD
  } state_t;

  localparam logic [3:0] CONFIG = 4'd1;
  localparam logic [3:0] BLOCK = 4'd2;
  localparam logic [3:0] TWIN = 4'd3;
  localparam logic [3:0] DWIN = 4'd4;

  state_t      state;
  logic        accept;
  logic [3:0]  header_type;
  logic        header_accept;
  logic [3:0]  block_column;
  logic [2:0]  block_slot;
  logic        full;
  logic [4:0]  column;
  logic [5:0]  row;
  logic [3:0]  beat;

  assign accept = pix_valid & pix_ready;
  assign header_type = header[3:0];
  assign header_accept = accept & (state == HEADER);

  // hold conditions
  logic [4:0] slots_held;
  logic       config_free;
  logic       slot_free;
  logic       temporal_free;
  logic       disparity_free;

  assign slots_held = block_count - slot_done;
  assign config_free = (finish_count == block_count);
  assign slot_free = (slots_held < 5'd8);
  assign temporal_free = (temporal_done + 5'd1 == block_count);
  assign disparity_free = (disparity_done + 5'd1 == block_count);

  // a held header is typed one cycle later, so that pix_ready never waits on pix_data
  logic       peek_valid;
  logic [3:0] peek_type;
  logic       peek_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      peek_valid <= 1'b0;
    end else begin
      peek_valid <= (state == HEADER) & pix_valid & ~pix_ready;
    end
  end

  always_ff @(posedge clk) begin
    peek_type <= header_type;
  end

  always_comb begin
    case (peek_type)
      CONFIG:  peek_free = config_free;
      BLOCK:   peek_free = slot_free;
      default: peek_free = 1'b1;
    endcase
  end

  always_comb begin
    case (state)
      HEADER:    pix_ready = (config_free & slot_free) | (peek_valid & peek_free);
      ROWS:      pix_ready = ~block_reading;
      TEMPORAL:  pix_ready = temporal_free;
      DISPARITY: pix_ready = disparity_free;
      default:   pix_ready = 1'b1;
    endcase
  end

  // payload position
  logic temporal_line_end;
  logic disparity_line_end;
  logic temporal_end;
  logic disparity_end;
  logic [4:0] first_column;

  assign temporal_line_end = ~full | (beat[2:0] == 3'd7);
  assign disparity_line_end = ~full | (beat == 4'd15);
  assign temporal_end = temporal_line_end & (row == 6'd63);
  assign disparity_end = disparity_line_end & (row[4:0] == 5'd31);

  // word column of the first beat
  always_comb begin
    case ({header_type == DWIN, header[4]})
      2'b00:   first_column = {block_column, 1'b0} + 5'd7;
      2'b01:   first_column = {block_column, 1'b0} - 5'd7;
      2'b10:   first_column = {block_column, 1'b0} + 5'd15;
      default: first_column = {block_column, 1'b0} - 5'd15;
    endcase
  end

  // packet state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= HEADER;
      block_count <= 5'd0;
      twin_count  <= 5'd0;
      dwin_count  <= 5'd0;
    end else if (accept) begin
      case (state)
        HEADER: begin
          case (header_type)
            CONFIG: begin
              state <= HEADER;
            end
            BLOCK: begin
              state       <= ROWS;
              block_count <= block_count + 5'd1;
            end
            TWIN: begin
              state <= TEMPORAL;
            end
            DWIN: begin
              state <= DISPARITY;
            end
            default: begin
              state <= pix_last ? HEADER : DISCARD;
            end
          endcase
        end
        ROWS: begin
          if (beat == 4'd15) begin
            state <= HEADER;
          end
        end
        TEMPORAL: begin
          if (temporal_end) begin
            state      <= HEADER;
            twin_count <= twin_count + 5'd1;
          end
        end
        DISPARITY: begin
          if (disparity_end) begin
            state      <= HEADER;
            dwin_count <= dwin_count + 5'd1;
          end
        end
        default: begin
          if (pix_last) begin
            state <= HEADER;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (header_accept) begin
      full   <= header[4];
      column <= first_column;
      row    <= 6'd0;
      beat   <= 4'd0;
    end else if (accept) begin
      if (full) begin
        column <= column + 5'd2;
      end
      if (state == TEMPORAL ? temporal_line_end : disparity_line_end) begin
        row <= row + 6'd1;
      end
      beat <= beat + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (header_accept & (header_type == BLOCK)) begin
      block_column <= header[7:4];
      block_slot   <= block_count[2:0];
    end
  end

  // configuration
  logic config_load;
  logic config_clk;

  assign config_load = header_accept & (header_type == CONFIG);

  tme_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      lambda_t <= 8'd0;
      lambda_d <= 8'd0;
      width    <= 8'd0;
      height   <= 8'd0;
    end else begin
      lambda_t <= header[11:4];
      lambda_d <= header[19:12];
      width    <= header[27:20];
      height   <= header[35:28];
    end
  end

  // slot table
  logic [46:0] slot_entry [8];

  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    logic slot_load;
    logic slot_clk;

    assign slot_load = header_accept & (header_type == BLOCK) & (block_count[2:0] == 3'(slot));

    tme_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_load),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    logic [46:0] entry;

    always_ff @(posedge slot_clk) begin
      entry <= {header[51:20], header[19:12], header[10:4]};
    end

    assign slot_entry[slot] = entry;
  end

  assign slot_bx = slot_entry[slot_index][6:0];
  assign slot_by = slot_entry[slot_index][14:7];
  assign slot_t_vx = slot_entry[slot_index][22:15];
  assign slot_t_vy = slot_entry[slot_index][30:23];
  assign slot_d_vx = slot_entry[slot_index][38:31];
  assign slot_d_vy = slot_entry[slot_index][46:39];

  // window writes: pixels 0 to 7 to word column c, pixels 8 to 15 to c + 1
  logic [4:0] high_column;

  assign high_column = column + 5'd1;
  assign tw_write_any = accept & (state == TEMPORAL);
  assign dw_write_any = accept & (state == DISPARITY);
  assign tw_write_row = row;
  assign dw_write_row = row[4:0];

  for (genvar macro = 0; macro < 4; macro++) begin : g_write
    logic low_hit;
    logic high_hit;

    assign low_hit = (column[1:0] == 2'(macro));
    assign high_hit = (high_column[1:0] == 2'(macro));
    assign tw_write[macro] = tw_write_any & (low_hit | high_hit);
    assign dw_write[macro] = dw_write_any & (low_hit | high_hit);
    assign tw_write_high[macro] = high_hit;
    assign dw_write_high[macro] = high_hit;
    assign tw_write_col[macro] = high_hit ? high_column[3:2] : column[3:2];
    assign dw_write_col[macro] = high_hit ? high_column[4:2] : column[4:2];
  end

  // current-block rows
  assign cb_write = accept & (state == ROWS);
  assign cb_write_addr = {block_slot, beat};

endmodule
