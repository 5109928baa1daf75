s/^      assign over\[j\] = level\[5\*j+4:5\*j\] >= threshold;/      assign over[j] = level[5*j+4:5*j] >= threshold + {4'd0, threshold == 5'd2};/
