# The ring bridge's Gray pointers and FIFO words cross from clk_ring to
# clk_eq. 8.0 ns keeps the pointer bits within one clk_eq period of each
# other and every word ahead of the pointer that releases it.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_eq]

# The reply FIFO crosses back from clk_eq to clk_ring, bounded alike.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_eq] -to [get_clocks clk_ring]

# The clocks are unrelated, so hold between them means nothing. The bounds above stay.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_eq]

# Hold from clk_eq to clk_ring is void for the same reason.
set_false_path -hold -from [get_clocks clk_eq] -to [get_clocks clk_ring]

# Resets assert at any time and are released through a synchronizer in their
# domain, or in test mode straight from the pin. The bound keeps each reset
# tree within one clk_eq period.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_eq_n rst_tx_n rst_ring_n}]

# The reset pins carry no clock, so they have no hold to check.
set_false_path -hold -from [get_ports {rst_eq_n rst_tx_n rst_ring_n}]
