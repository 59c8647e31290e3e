# Scratch session of one ECO route (flow/eco_route.tcl, ECO_ROUTE=scratch):
# the stage's DEF and guides are read, every clock net is held as special
# wires, the router routes the rest, and the routed DEF is written for the
# splice. Nothing of this session goes back but the wiring of the regular
# nets that it changed.
set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(SCRATCH_DEF)
read_guides $::env(SCRATCH_GUIDES)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source flow/eco_route.tcl
set held [eco_hold_nets {} 1]
detailed_route {*}$::env(SCRATCH_OPTIONS)
eco_release_nets $held
write_def $::env(SCRATCH_OUT)
