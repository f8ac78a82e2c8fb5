s/^      rd_out <= 'x;$/      rd_out <= {$urandom, $urandom};/
