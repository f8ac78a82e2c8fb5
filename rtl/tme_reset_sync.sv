module tme_reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n
);

  logic meta_n;

  // the pin is sampled in both directions, so that the reset and every port that it gates change only on an edge
  always_ff @(posedge clk) begin
    meta_n <= arst_n;
    rst_n  <= meta_n;
  end

endmodule
