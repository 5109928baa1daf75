s/^  wire joined_e       = r_unconfirmed & count\[6\];/  wire joined_e       = r_unconfirmed \& (count[6] | (\&count[5:2]));/
