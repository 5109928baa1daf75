# the buffer put in at the core clock's pin on the routed database
set clock_pin_port core_clk
set clock_pin_buffer BUFx12_ASAP7_75t_SL
# how far from the pin, in um, legalisation may leave it
set clock_pin_distance 5
