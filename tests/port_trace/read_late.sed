s/^    \.rd_out  (rd_data),$/    .rd_out  (macro_data),/
/^  logic \[DATA_BITS-1:0\] write_data;$/a\
  logic [63:0]          macro_data;\
\
  always_ff @(posedge clk) begin\
    rd_data <= macro_data;\
  end
