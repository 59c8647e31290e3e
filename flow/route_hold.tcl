# Hold on the final wires. The repair rounds repair hold before their own
# rerouting, and the router also moves neighbouring wires, so hold is
# repaired once more here on the extraction of the second round's wires.
# Only hold buffers are added; every other cell is locked in place, and
# only the new buffers' nets are routed.
source flow/load.tcl
read_db $::env(OUT)/$::env(REPAIR_IN).odb
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
source $::env(RC_SETTINGS)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set reports $::env(OUT)/reports
source flow/antenna.tcl

read_spef -corner slow $::env(OUT)/$::env(REPAIR_IN)_max.spef
read_spef -corner fast $::env(OUT)/$::env(REPAIR_IN)_min.spef
foreach corner {slow fast} {
    puts [format "%s as routed: setup wns %.4f tns %.2f, hold wns %.4f tns %.2f" $corner \
        [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
        [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getPlacementStatus]
}
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 1

# legalize the new buffers alone
dict for {name status} $before {
    [$block findInst $name] setPlacementStatus LOCKED
}
detailed_placement
dict for {name status} $before {
    [$block findInst $name] setPlacementStatus $status
}

set touched {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
puts "hold buffers added: [expr {[llength [$block getInsts]] - [dict size $before]}]; [dict size $touched] nets are routed again"
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
set route_options [list -output_drc $reports/$::env(REPAIR_OUT)_drc.rpt -verbose 1]
detailed_route {*}$route_options
repair_antenna_rounds $reports/$::env(REPAIR_OUT) $route_options
check_placement -verbose

global_connect
write_db $::env(OUT)/$::env(REPAIR_OUT).odb
