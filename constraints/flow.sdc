set shift_mode 0
source constraints/clocks.sdc

# scan_en and test_mode stay free, so that repair also sees the shift paths
# and the reset bypass; sign-off holds them by case analysis in each mode
source constraints/environment.sdc
source constraints/ports.sdc
source constraints/crossings.sdc

# scan_en and test_mode carry an input delay against every clock. With them
# free, the copy launched by clk_tx would otherwise be timed into clk_eq and
# clk_ring registers at the few picoseconds where the unrelated edges meet.
set_false_path -from [get_clocks clk_tx] -to [get_clocks {clk_eq clk_ring}]

# The same holds for the copies that reach clk_tx registers.
set_false_path -from [get_clocks {clk_eq clk_ring}] -to [get_clocks clk_tx]

# Between clk_ring and clk_eq only the ring bridge's bound holds. The test
# pins' copies on one of the two clocks reach the other's registers.
set_false_path -from [get_clocks clk_ring] -through [get_ports {scan_en test_mode}] -to [get_clocks clk_eq]

# And the reverse direction, for the same reason.
set_false_path -from [get_clocks clk_eq] -through [get_ports {scan_en test_mode}] -to [get_clocks clk_ring]

# scan_en and test_mode change only in test, where every clock runs at
# 40 ns and the tester's budget is 15 ns, so a change has 25 ns (Burst
# equalizer interface, Test controls). Timed here against the functional
# clocks, two clk_eq cycles less the 4.3 ns budget leave 12.8 ns, and two
# clk_tx cycles 14.9 ns: both tighter than the test they stand for (Burst
# equalizer specification, Scan). clk_ring keeps its single cycle.
set_multicycle_path 2 -setup -from [get_ports {scan_en test_mode}] -to [get_clocks {clk_eq clk_tx}]

# Hold stays at the launching edge.
set_multicycle_path 1 -hold -from [get_ports {scan_en test_mode}] -to [get_clocks {clk_eq clk_tx}]
