# Hold on the ECO's own wires. The main ECO stage repairs hold on the base's
# extraction, before its route moves the wires it changes, so hold is
# repaired once more here on the extraction of the ECO's route. Only hold
# buffers are added, legalized clear of the clock wires with every other
# cell locked, and only their nets are routed, with the clock nets held.
source flow/load.tcl
read_db $::env(ECO_OUT)/5_eco.odb
set ::clock_tree_built 1
read_sdc constraints/eco/flow.sdc
source $::env(RC_SETTINGS)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source flow/eco_route.tcl

read_spef -corner slow $::env(ECO_OUT)/5_eco_max.spef
read_spef -corner fast $::env(ECO_OUT)/5_eco_min.spef
foreach corner {slow fast} {
    puts [format "%s as the ECO routed it: setup wns %.4f tns %.2f, hold wns %.4f tns %.2f" $corner \
        [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
        [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}

set block [ord::get_db_block]
lassign [eco_freeze] frozen clock_nets
remove_fillers
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 1

# legalize the new buffers alone
dict for {name entry} $before {
    [$block findInst $name] setPlacementStatus LOCKED
}
set keepouts {}
if {[eco_keepout]} {
    set keepouts [eco_clock_keepouts [expr {[$block getDbUnitsPerMicron] / 2}]]
}
detailed_placement
dict for {name entry} $before {
    [$block findInst $name] setPlacementStatus [lindex $entry 2]
}

# a base cell that the repair changed stops the stage
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        continue
    }
    lassign [dict get $before $name] master location
    if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location} {
        error "hold repair changed $name"
    }
}
set touched [eco_nets_of_new_cells $before]
dict for {name value} $touched {
    set net [$block findNet $name]
    if {[$net getSigType] eq "CLOCK"} {
        error "clock net $name would be routed again"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "hold buffers added: [expr {[llength [$block getInsts]] - [dict size $before]}]; [dict size $touched] nets are routed again"
global_route -end_incremental
eco_route eco_hold $touched
eco_antenna_rounds eco_hold

eco_thaw $clock_nets
foreach keepout $keepouts {
    odb::dbBlockage_destroy $keepout
}
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
write_db $::env(ECO_OUT)/6_final.odb
write_def $::env(ECO_OUT)/6_final.def
