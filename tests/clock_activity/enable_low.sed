/u_macro_gate (/,/);/s/\.enable\( *\)(chip_enable)/.enable\1(1'b0)/
