s/^  wire beyond   = r_word_bypass ? r_bypass_beyond : read_beyond;/  wire beyond   = read_beyond;/
