/^  ) u_tw0 ($/,/^  );$/s/^    \.wr_low_word  (pix_data\[31:0\]),$/    .wr_low_word  (pix_data[63:32]),/
