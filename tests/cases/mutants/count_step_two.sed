s/^  wire \[6:0\]  keep_count = start_behind ? {count\[6:2\] + 5'd1, 2'd0} :/  wire [6:0]  keep_count = start_behind ? {count[6:2] + 5'd2, 2'd0} :/
