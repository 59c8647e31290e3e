# Second session of the global route stage. The chains of rebuffer cells
# that the setup repair strung go here, with no global routes loaded:
# removing them while the router holds its routes crashed it (signal 11 in
# GlobalRouter::removeNet). The design is then routed again and sizing
# closes the rest.
source flow/load.tcl
read_db $::env(OUT)/5_1_global_route_timing.odb
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
source $::env(RC_SETTINGS)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set reports $::env(OUT)/reports
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
}

source flow/chains.tcl
remove_rebuffer_chains
global_route -congestion_iterations 100 -congestion_report_file $reports/congestion_chains.rpt -verbose
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -sequence "sizeup,swap"
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 10
detailed_placement
global_route -congestion_iterations 100 -congestion_report_file $reports/congestion_repaired.rpt -verbose

repair_antennas -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN)
check_antennas
check_placement -verbose

estimate_parasitics -global_routing
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout
foreach corner {slow fast} {
    puts [format "%s after repair: setup wns %.3f tns %.2f, hold wns %.3f tns %.2f" $corner \
        [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
        [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}
report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 3 > $reports/global_route_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -sort_by_slack -digits 3 > $reports/global_route_hold_paths.txt

global_connect
write_guides $::env(OUT)/5_1_global_route.guide
write_db $::env(OUT)/5_1_global_route.odb
