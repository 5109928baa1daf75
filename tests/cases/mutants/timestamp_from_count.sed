s/^  assign new_word   = keep_e ? {expected, first_ts, keep_count, gap} :/  assign new_word   = keep_e ? {expected, start_behind ? r_ts : first_ts, keep_count, gap} :/
