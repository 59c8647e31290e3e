source flow/load.tcl
read_db $::env(OUT)/2_3_grid.odb
read_sdc constraints/flow.sdc
source $::env(RC_SETTINGS)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# one tie cell a load, placed beside it, until flow/ties.py shares them
repair_tie_fanout -separation 0 [lindex [get_lib_pins */sg13g2_tiehi/L_HI] 0]
repair_tie_fanout -separation 0 [lindex [get_lib_pins */sg13g2_tielo/L_LO] 0]

global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven -keep_resize_below_overflow $::env(PLACE_KEEP_RESIZE)

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

# new cells join the supplies
global_connect
write_db $::env(OUT)/3_1_global.odb
