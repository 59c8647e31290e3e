source flow/load.tcl
read_db $::env(OUT)/5_1_global_route.odb
read_guides $::env(OUT)/5_1_global_route.guide
set reports $::env(OUT)/reports

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route \
    -output_drc $reports/route_drc.rpt \
    -save_guide_updates \
    -verbose 1

check_antennas -report_file $reports/antenna.rpt
write_db $::env(OUT)/5_2_route.odb
