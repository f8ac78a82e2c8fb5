`timescale 1ns/1ps

module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [31:0] mem [0:255];
  int          reads = 0;

  // read data is held for 1.5 ns and then turns unknown, so that a word taken later than the cycle after its
  // read, or from a macro that was skipped, shows as unknown at the array
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
      reads++;
      fork
        automatic int read_index = reads;
        begin
          #1.5;
          if (reads == read_index) rd_out <= 'x;
        end
      join_none
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
