s/^  assign group_skip = .*;$/  assign group_skip = 8'd0;/
