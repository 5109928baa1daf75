s/^  wire \[6:0\]  word_count = {6'd0, r_first} | /  wire [6:0]  word_count = {restart ? count[6:2] : 5'd0, 1'b0, r_first} | /
