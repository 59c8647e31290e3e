source flow/load.tcl
read_db $::env(OUT)/3_2_stitched.odb
read_sdc constraints/flow.sdc
source $::env(RC_SETTINGS)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# a buffer at every port that switches
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# slew, capacitance, fanout and long wires at both corners
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout
report_worst_slack -max
report_tns
report_design_area

# new cells join the supplies
global_connect
write_db $::env(OUT)/3_3_resized.odb
