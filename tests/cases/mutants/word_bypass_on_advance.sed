s/^    r_word_bypass     <= word_write & same_flow;/    r_word_bypass     <= advance \& same_flow;/
