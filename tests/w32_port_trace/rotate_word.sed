s/^    \.rd_data      (dw_rdata\[191:160\])$/    .rd_data      (dw_rdata[223:192])/;t
s/^    \.rd_data      (dw_rdata\[223:192\])$/    .rd_data      (dw_rdata[191:160])/
