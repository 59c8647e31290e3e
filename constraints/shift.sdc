set shift_mode 1
source constraints/clocks.sdc

# scan_en high: every flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# test_mode high: the reset pins bypass their synchronizers
set_case_analysis 1 [get_ports test_mode]

source constraints/environment.sdc
source constraints/ports.sdc
source constraints/crossings.sdc
