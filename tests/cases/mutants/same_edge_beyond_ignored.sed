s/^    r_bypass_beyond   <= bypass_beyond;/    r_bypass_beyond   <= 1'b1;/
