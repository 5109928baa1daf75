s/^  assign new_word   = keep_e ? {expected, first_ts, keep_count, gap} :/  assign new_word   = keep_e ? {expected, first_ts, keep_count, gap \& ~start_behind} :/
