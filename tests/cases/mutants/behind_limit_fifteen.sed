s/^  wire joined_e    = r_behind_starts\[4\];/  wire joined_e    = r_behind_starts[4] | (\&r_behind_starts[3:0]);/
