s/^    w_count       <= start_counted;/    w_count       <= 1'b0;/
