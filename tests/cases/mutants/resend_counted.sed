s/^  wire start_behind   = normal & r_unconfirmed & ~joined_e & start & behind & ~resend;/  wire start_behind   = normal \& r_unconfirmed \& ~joined_e \& start \& behind;/
