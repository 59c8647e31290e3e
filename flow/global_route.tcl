source flow/load.tcl
read_db $::env(OUT)/4_3_cts_repaired.odb
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
source $::env(RC_SETTINGS)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set reports $::env(OUT)/reports

# Metal2 and Metal3 carry most pin access, so fewer of their tracks are
# offered to the global router
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
foreach corner {slow fast} {
    puts [format "%s at global route: setup wns %.3f tns %.2f, hold wns %.3f tns %.2f" $corner \
        [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
        [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}

# Repair on global-route parasitics, then route again from scratch: the
# incremental router stopped on an edge count overflow (GRT-0228), and a
# whole global route takes seconds here.
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH) -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -sequence $::env(CTS_REPAIR_SEQUENCE)

global_connect
write_db $::env(OUT)/5_1_global_route_timing.odb
