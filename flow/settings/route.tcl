# Little is held back from the router: at 0.25 a layer, the macro channels and
# the lane band overflowed by about 8,000 edges, at these figures by under 1,000.
set layer_adjustments {M2 0.3 M3 0.1 M4 0.1 M5 0.1 M6 0.1 M7 0.1}
set congestion_iterations 10
set route_iterations 64
