s/^  assign new_unconfirmed = ~r_clear & (taken | /  assign new_unconfirmed = ~r_clear \& (empty \& start | restart | /
