source flow/load.tcl
read_db $::env(OUT)/3_3_resized.odb
read_sdc constraints/flow.sdc
source $::env(RC_SETTINGS)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# setup at both corners, before the tree
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# the first pass strings rebuffer cells in series and then stops on them, so
# the chains go and a second pass sizes, swaps and clones alone
source flow/chains.tcl
remove_rebuffer_chains
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -sequence "unbuffer,sizeup,swap,clone,split"

detailed_placement
estimate_parasitics -placement

# legalization moves cells off their best places, so sizes are checked once more
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -sequence "sizeup,swap"
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# reports
set reports $::env(OUT)/reports
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout
foreach corner {slow fast} {
    puts [format "%s: setup wns %.3f tns %.2f, hold wns %.3f tns %.2f" $corner \
        [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
        [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}
report_checks -path_delay max -scenes slow -group_path_count 50 -sort_by_slack -format end > $reports/placed_endpoints.txt
report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 3 > $reports/placed_paths.txt

# new cells join the supplies
global_connect
write_db $::env(OUT)/3_4_placed.odb
