s/^  wire restart = normal & r_unconfirmed & start & ~in_order & ~resend;/  wire restart = normal \& r_unconfirmed \& start \& ~in_order;/
