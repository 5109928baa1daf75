s/^  wire confirm_resend = normal & r_unconfirmed & start & resend;/  wire confirm_resend = 1'b0;/
