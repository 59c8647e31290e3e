# equalizer, transmit bus and ring clocks, mutually asynchronous
if {$shift_mode} {
    # the tester shifts every chain at 25 MHz
    create_clock -name clk_eq -period 40.0 [get_ports clk_eq]
    create_clock -name clk_tx -period 40.0 [get_ports clk_tx]
    create_clock -name clk_ring -period 40.0 [get_ports clk_ring]
} else {
    create_clock -name clk_eq -period 8.547 [get_ports clk_eq]
    create_clock -name clk_tx -period 9.615 [get_ports clk_tx]
    create_clock -name clk_ring -period 38.461 [get_ports clk_ring]
}

set_clock_uncertainty -setup 0.25 [get_clocks clk_eq]
set_clock_uncertainty -setup 0.30 [get_clocks clk_tx]
set_clock_uncertainty -setup 1.00 [get_clocks clk_ring]
set_clock_uncertainty -hold 0.04 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
