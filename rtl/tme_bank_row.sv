module tme_bank_row #(
  parameter int ROW_BITS = 6
) (
  input  logic                clk,
  input  logic                rd_en,
  input  logic [ROW_BITS-1:0] rd_row,
  input  logic                wr_en,
  input  logic [ROW_BITS-1:0] wr_row,
  output logic [ROW_BITS-1:0] row
);

  // reads and writes of a bank never share a cycle
  always_ff @(posedge clk) begin
    if (rd_en | wr_en) begin
      row <= rd_en ? rd_row : wr_row;
    end
  end

endmodule
