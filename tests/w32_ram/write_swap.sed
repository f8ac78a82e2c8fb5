s/^    write_data <= wr_high ? wr_high_word : wr_low_word;$/    write_data <= wr_high ? wr_low_word : wr_high_word;/
