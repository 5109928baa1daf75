s/^    w_count       <= start_counted;/    w_count       <= start_behind;/
