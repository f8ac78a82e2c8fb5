/u_macro_gate (/,/);/s/\.test_enable\( *\)(scan_en)/.test_enable\1(1'b0)/
