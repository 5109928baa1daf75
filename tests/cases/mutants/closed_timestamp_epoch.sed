s/^  wire \[63:0\] marker_entry  = {expected, first_ts\[31:2\], close_open ? first_ts\[1:0\] : hold_epoch,/  wire [63:0] marker_entry  = {expected, first_ts[31:2], hold_epoch,/
