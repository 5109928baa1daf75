s/^  wire \[31:0\] keep_ts    = start_behind ? {first_ts\[31:24\], r_psn} : first_ts;/  wire [31:0] keep_ts    = first_ts;/
