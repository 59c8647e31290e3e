source flow/load.tcl
read_db $::env(OUT)/5_1_global_route.odb
read_guides $::env(OUT)/5_1_global_route.guide
set reports $::env(OUT)/reports

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set route_options [list -output_drc $reports/route_drc.rpt -save_guide_updates -verbose 1]
detailed_route {*}$route_options

# Long routed nets can break the antenna rules that global routing did not
# foresee: diodes on them, and the changes routed again.
source flow/antenna.tcl
repair_antenna_rounds $reports/route $route_options
write_db $::env(OUT)/5_2_route.odb
