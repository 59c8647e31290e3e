# ECO revision on a copy of the base's routed database: slew to 1.0 ns and
# hold at 0.06 ns of uncertainty, with the clock trees, SRAMs, pins and
# power grid left as they are. Only buffers are added and combinational
# gates resized; every cell of the base keeps its place.
source flow/load.tcl
read_db $::env(ECO_OUT)/0_base.odb
set ::clock_tree_built 1
read_sdc constraints/eco/flow.sdc
source $::env(RC_SETTINGS)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set reports $::env(ECO_OUT)/reports
source flow/eco_route.tcl
source flow/sram_drivers.tcl

# base parasitics, scaled to each corner
read_spef -corner slow $::env(ECO_OUT)/0_base_max.spef
read_spef -corner fast $::env(ECO_OUT)/0_base_min.spef
foreach corner {slow fast} {
    puts [format "%s at the base: setup wns %.4f tns %.2f, hold wns %.4f tns %.2f" $corner \
        [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
        [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}
report_check_types -max_slew -max_capacitance -max_fanout

set block [ord::get_db_block]
lassign [eco_freeze] frozen clock_nets

remove_fillers
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
global_route -start_incremental

# slew: repeaters along long wires and buffers beside drivers, as
# repair_design places them; SRAM inputs keep their own limit
size_sram_drivers $::env(SLEW_MARGIN)
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -max_wire_length $::env(MAX_WIRE_LENGTH)

# hold buffers at the capture side, then setup by sizing alone
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 4
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -sequence "sizeup,swap"

# legalize only the new cells: every cell of the base is locked in place,
# and with ECO_KEEPOUT the new and resized cells keep clear of the clock
# wires (flow/eco_route.tcl)
dict for {name entry} $before {
    set inst [$block findInst $name]
    if {[[$inst getMaster] getName] eq [lindex $entry 0]} {
        $inst setPlacementStatus LOCKED
    }
}
set keepouts {}
if {[eco_keepout]} {
    set keepouts [eco_clock_keepouts [expr {[$block getDbUnitsPerMicron] / 2}]]
}
detailed_placement
dict for {name entry} $before {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus [lindex $entry 2]
    }
}

# changed cells and their nets; the clock nets keep their wires
set added 0
set resized 0
set moved 0
set removed 0
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] master location
        set is_resized [expr {[[$inst getMaster] getName] ne $master}]
        set is_moved [expr {[$inst getLocation] ne $location}]
        incr resized $is_resized
        incr moved $is_moved
        if {!$is_resized && !$is_moved} {
            continue
        }
        if {[dict exists $frozen $name]} {
            error "frozen cell $name was changed"
        }
    } else {
        incr added
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            if {[$net getSigType] eq "CLOCK"} {
                error "clock net [$net getName] would be routed again"
            }
            dict set touched [$net getName] $net
        }
    }
}
dict for {name entry} $before {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
puts "ECO cells: $added added, $resized resized, $moved moved, $removed removed; [dict size $touched] nets are routed again"
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
if {[eco_diagnose]} {
    file mkdir $::env(ECO_OUT)/diag
    write_db $::env(ECO_OUT)/diag/eco_route_in.odb
}
eco_route eco_main $touched
eco_antenna_rounds

eco_thaw $clock_nets

# fillers back in the gaps, once the clock keepouts are gone
foreach keepout $keepouts {
    odb::dbBlockage_destroy $keepout
}
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
write_db $::env(ECO_OUT)/5_eco.odb
