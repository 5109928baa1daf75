s/^  wire \[63:0\] marker_entry  = \(.*\), 6'd0, close_open, close_open};/  wire [63:0] marker_entry  = \1, 6'd0, 1'b0, close_open};/
