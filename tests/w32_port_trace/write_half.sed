/^  ) u_dw2 ($/,/^  );$/s/^    \.wr_low_word  (pix_data\[31:0\]),$/    .wr_low_word  (pix_data[95:64]),/
