source flow/load.tcl
read_db $::env(OUT)/5_1_global_route.odb
read_guides $::env(OUT)/5_1_global_route.guide
set reports $::env(OUT)/reports

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set route_options [list -output_drc $reports/route_drc.rpt -save_guide_updates -verbose 1]
detailed_route {*}$route_options

# Long routed nets can break the antenna rules that global routing did not
# foresee. Each round puts diodes on them and routes the changes again.
for {set round 1} {[check_antennas -report_file $reports/antenna_$round.rpt] && $round <= 5} {incr round} {
    repair_antennas
    detailed_route {*}$route_options
}
if {[check_antennas -report_file $reports/antenna.rpt]} {
    puts "antenna violations remain after [expr {$round - 1}] rounds of repair"
}
write_db $::env(OUT)/5_2_route.odb
