module tme_reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n
);

  logic meta_n;

  // asserts at once, releases on the second edge
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      meta_n <= 1'b0;
      rst_n  <= 1'b0;
    end else begin
      meta_n <= 1'b1;
      rst_n  <= meta_n;
    end
  end

endmodule
