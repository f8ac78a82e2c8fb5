s/^  assign group_skip = {first_word\[0\], first_word\[7:1\]};$/  assign group_skip = {first_word[1:0], first_word[7:2]};/
