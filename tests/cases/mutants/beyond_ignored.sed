s/^  wire start_counted  = start_behind & ((count\[6:2\] == 5'd0) | beyond);/  wire start_counted  = start_behind;/
