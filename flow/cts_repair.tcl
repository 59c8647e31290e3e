source flow/load.tcl
read_db $::env(OUT)/4_2_clock_branches.odb

# port budgets now count from the built tree's mean arrival
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
source $::env(RC_SETTINGS)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

repair_design -max_wire_length $::env(MAX_WIRE_LENGTH) -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -sequence $::env(CTS_REPAIR_SEQUENCE)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 10
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# reports
set reports $::env(OUT)/reports
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout
report_clock_skew
foreach corner {slow fast} {
    puts [format "%s: setup wns %.3f tns %.2f, hold wns %.3f tns %.2f" $corner \
        [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
        [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}
report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 3 > $reports/cts_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -sort_by_slack -digits 3 > $reports/cts_hold_paths.txt

global_connect
write_db $::env(OUT)/4_3_cts_repaired.odb
