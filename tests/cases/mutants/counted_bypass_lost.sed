s/^  wire \[23:0\] flow_counted    = (w_count & (w_flow == t_flow)) ? w_counted : counted\[24\*t_flow +: 24\];/  wire [23:0] flow_counted    = counted[24*t_flow +: 24];/
