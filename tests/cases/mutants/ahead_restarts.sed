s/^  wire restart        = normal & joined_e & start & ~in_order & ~resend;/  wire restart        = normal \& (joined_e | r_unconfirmed \& ~behind) \& start \& ~in_order \& ~resend;/
s/^  wire        keep_e     = normal & r_unconfirmed & ~in_order & ~(joined_e & start & ~resend);/  wire        keep_e     = normal \& r_unconfirmed \& ~in_order \& ~restart;/
