source flow/load.tcl
read_db $::env(OUT)/3_3_resized.odb
read_sdc constraints/flow.sdc
source $::env(RC_SETTINGS)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# setup at both corners, before the tree
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# The first pass strings rebuffer cells in series on some nets and then
# stops on them. Every rebuffer that feeds only another one goes, and a
# second pass repairs by sizing, swapping and cloning alone.
set chained {}
foreach buffer [get_cells rebuffer*] {
    set output [get_pins -of_objects $buffer -filter "direction == output"]
    set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    if {[llength $loads] == 1 && [string match rebuffer* [get_full_name [get_cells -of_objects $loads]]]} {
        lappend chained [get_full_name $buffer]
    }
}
puts "rebuffer cells in series: [llength $chained]"
if {[llength $chained]} {
    remove_buffers {*}$chained
}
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
