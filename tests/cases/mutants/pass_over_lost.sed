s/^  wire \[15:0\] c_pass = ~c_covered & c_covered_next;/  wire [15:0] c_pass = 16'd0;/
s/^  wire \[15:0\] c_retirable = c_covered | c_covered_next;/  wire [15:0] c_retirable = c_covered;/
