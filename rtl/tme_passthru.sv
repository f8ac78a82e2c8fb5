module tme_passthru (
  input  logic         fab_clk,
  input  logic         fab_rst_n,
  input  logic [287:0] in_data,
  output logic [287:0] out_data
);

  logic         rst_n;
  logic [287:0] first_stage;

  tme_reset_sync u_fab_rst (
    .clk    (fab_clk),
    .arst_n (fab_rst_n),
    .rst_n  (rst_n)
  );

  always_ff @(posedge fab_clk) begin
    if (!rst_n) begin
      first_stage <= '0;
      out_data    <= '0;
    end else begin
      first_stage <= in_data;
      out_data    <= first_stage;
    end
  end

endmodule
