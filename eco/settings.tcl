# Slack that the repair of the patched logic keeps, in ps. Setup has no
# margin for the reason given in the ECO rounds' settings. Hold keeps 5 ps,
# since the new nets are timed on placement estimates until they are routed;
# the start database reads +9.3 ps of hold at FF here, so the margin stays
# below what repair could only chase on held start paths.
set patch_setup_margin 0
set patch_hold_margin 5

# sites kept free on either side of every new cell, so that its neighbours'
# pins keep their access points
set patch_padding 1

# detailed routes tried in all, each after a stop on pins without an access point
set patch_route_attempts 3

# repair_design runs again after each net that stops it, at most this often
set patch_repair_attempts 20

# Vt swaps on the routed database: endpoints within this setup slack, in ps,
# are worked, this many worst paths a pass, for at most this many passes.
set patch_vt_swap_margin 5
set patch_vt_swap_paths 50
set patch_vt_swap_passes 20
