/u_lost_sync (/,/);/s/\.reset (core_reset)/.reset (1'b0)/
s/^      lost_core <= 5'd0;/      lost_core <= gray_to_binary(lost_gray_core);/
s/^      lost_counted <= 5'd0;/      lost_counted <= gray_to_binary(lost_gray_core);/
