/^ *ICG[A-Za-z0-9_]* \\u_dw2\.u_macro_gate\.u_icg /,/;/s/\.ENA([^)]*)/.ENA(1'b1)/
