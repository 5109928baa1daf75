s/^  wire \[6:0\]  keep_count = start_behind ? {count\[6:2\] + 5'd1, 1'b0, count\[0\]} :/  wire [6:0]  keep_count = start_behind ? {count[6:2] + 5'd1, 2'd0} :/
