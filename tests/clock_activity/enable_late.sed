/u_macro_gate (/,/);/s/\.enable\( *\)(chip_enable)/.enable\1(chip_enable_late)/
/^  logic macro_clk;$/a\
  logic chip_enable_late;\
\
  always_ff @(posedge clk) begin\
    chip_enable_late <= chip_enable;\
  end
