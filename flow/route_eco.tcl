# Safety net on the routed database, on the final extraction of the repair
# rounds: it looks for what sign-off would fail (a net over an antenna rule,
# an SRAM input over its own slew limit, a negative setup or hold slack at
# either corner) and changes nothing when there is none, which its log
# says. The rounds before it carry the margins; this stage only catches a
# miss they left, and then repairs it as they do.
source flow/load.tcl
read_db $::env(OUT)/$::env(REPAIR_IN).odb
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
source $::env(RC_SETTINGS)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set reports $::env(OUT)/reports
source flow/sram_drivers.tcl
source flow/antenna.tcl

read_spef -corner slow $::env(OUT)/$::env(REPAIR_IN)_max.spef
read_spef -corner fast $::env(OUT)/$::env(REPAIR_IN)_min.spef
set misses 0
foreach corner {slow fast} {
    set setup [worst_slack -corner $corner -max]
    set hold [worst_slack -corner $corner -min]
    puts [format "%s as routed: setup wns %.4f tns %.2f, hold wns %.4f tns %.2f" $corner \
        $setup [total_negative_slack -corner $corner -max] $hold [total_negative_slack -corner $corner -min]]
    if {$setup < 0 || $hold < 0} {
        puts "safety net: negative slack at the $corner corner"
        incr misses
    }
}
report_check_types -max_slew -max_capacitance -max_fanout
set antenna [check_antennas -report_file $reports/$::env(REPAIR_OUT)_antenna_input.rpt]
puts "safety net: $antenna nets over an antenna rule"
incr misses $antenna
set sram_limit [sram_input_limit]
set over 0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $::env(SRAM)"] -filter "direction == input"] {
    if {[get_nets -quiet -of_objects $pin] ne "" && [get_property $pin slew_max] > $sram_limit} {
        puts [format "safety net: %s slew %.3f ns over the SRAM limit %.4f ns" [get_full_name $pin] [get_property $pin slew_max] $sram_limit]
        incr over
    }
}
puts "safety net: $over SRAM inputs over their slew limit"
incr misses $over

if {$misses == 0} {
    puts "safety net: nothing to do, the database is written unchanged"
    write_db $::env(OUT)/$::env(REPAIR_OUT).odb
    exit
}
puts "safety net: $misses misses to repair"

set before {}
foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental
size_sram_drivers $::env(SLEW_MARGIN)
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -sequence "sizeup,swap"
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 1
detailed_placement

set changed 0
set touched {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "safety net changed or added $changed cells; [dict size $touched] nets are routed again"
global_route -end_incremental
set route_options [list -output_drc $reports/$::env(REPAIR_OUT)_drc.rpt -verbose 1]
detailed_route {*}$route_options
repair_antenna_rounds $reports/$::env(REPAIR_OUT) $route_options
check_placement -verbose

global_connect
write_db $::env(OUT)/$::env(REPAIR_OUT).odb
