module tme_block_ram #(
  parameter int DATA_BITS = 64
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 rd_en,
  input  logic [6:0]           rd_addr,
  input  logic                 wr_en,
  input  logic [6:0]           wr_addr,
  input  logic [DATA_BITS-1:0] wr_data,
  output logic [63:0]          rd_data
);

  logic                 chip_enable;
  logic                 write_enable;
  logic [6:0]           addr;
  logic [DATA_BITS-1:0] write_data;
  logic                 data_clk;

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
      addr <= rd_en ? rd_addr : wr_addr;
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
    write_data <= wr_data;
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

  fakeram7_128x64 u_macro (
    .rd_out  (rd_data),
    .addr_in (addr),
    .we_in   (write_enable),
    .wd_in   (64'(write_data)),
`ifdef TME_LOW_POWER
    .clk     (macro_clk),
`else
    .clk     (clk),
`endif
    .ce_in   (chip_enable)
  );

  // the requesters take turns on a macro
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(rd_en && wr_en));
    end
  end

endmodule
