`ifndef TME_W32
module tme_window_ram #(
  parameter int COL_BITS = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [7-COL_BITS:0]   row,
  input  logic                  rd_en,
  input  logic [COL_BITS-1:0]   rd_col,
  input  logic                  wr_en,
  input  logic [COL_BITS-1:0]   wr_col,
  input  logic                  wr_high,
  input  logic [127:0]          wr_beat,
  output logic [63:0]           rd_data
);

  logic                chip_enable;
  logic                write_enable;
  logic [COL_BITS-1:0] col;
  logic [63:0]         write_data;
  logic                data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chip_enable  <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      chip_enable  <= rd_en | wr_en;
      write_enable <= wr_en;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_en | wr_en) begin
      col <= rd_en ? rd_col : wr_col;
    end
  end

  // write data
  tme_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (wr_en),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    write_data <= wr_high ? wr_beat[127:64] : wr_beat[63:0];
  end

`ifdef TME_LOW_POWER
  // the macro is clocked only in a cycle that reads or writes it. its model
  // charges the clock pin on every edge, chip enable or not
  logic macro_clk;

  tme_clock_gate u_macro_gate (
    .clk         (clk),
    .enable      (chip_enable),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );
`endif

  fakeram_256x64 u_macro (
    .rd_out  (rd_data),
    .addr_in ({row, col}),
    .we_in   (write_enable),
    .wd_in   (write_data),
`ifdef TME_LOW_POWER
    .clk     (macro_clk),
`else
    .clk     (clk),
`endif
    .ce_in   (chip_enable)
  );

  // the controller and the loader take turns on a macro
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(rd_en && wr_en));
    end
  end

endmodule
`endif
