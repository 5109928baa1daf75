s/^  wire restart     = normal & joined_e & start & ~in_order & ~resend;/  wire restart     = normal \& joined_e \& ~in_order \& ~resend;/
