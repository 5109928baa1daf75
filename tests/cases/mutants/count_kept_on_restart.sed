s/^  assign new_behind_starts = (new_unconfirmed & ~taken) ? /  assign new_behind_starts = new_unconfirmed ? /
