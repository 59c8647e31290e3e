set shift_mode 0
source constraints/clocks.sdc

# scan_en low: every flop takes its functional input
set_case_analysis 0 [get_ports scan_en]
# test_mode low: every reset passes its synchronizer
set_case_analysis 0 [get_ports test_mode]

source constraints/environment.sdc
source constraints/ports.sdc
source constraints/crossings.sdc
