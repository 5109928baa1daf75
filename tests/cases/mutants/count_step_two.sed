s/^  wire \[6:0\] keep_count = start_behind ? {count\[6:2\] + 5'd1, count\[1:0\]} :/  wire [6:0] keep_count = start_behind ? {count[6:2] + 5'd2, count[1:0]} :/
