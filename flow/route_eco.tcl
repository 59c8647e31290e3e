# Last ECO on the routed database: the design rules that the repair rounds'
# own rerouting broke again (slew at a few SRAM inputs, and antenna ratios
# on rerouted nets, which the rounds do not repair), with no timing repair
# beyond hold. Cells that keep their place and size keep their wires.
source flow/load.tcl
read_db $::env(OUT)/$::env(REPAIR_IN).odb
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
source $::env(RC_SETTINGS)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set reports $::env(OUT)/reports

read_spef -corner slow $::env(OUT)/$::env(REPAIR_IN)_max.spef
read_spef -corner fast $::env(OUT)/$::env(REPAIR_IN)_min.spef
foreach corner {slow fast} {
    puts [format "%s as routed: setup wns %.3f tns %.2f, hold wns %.3f tns %.2f" $corner \
        [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
        [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}
report_check_types -max_slew -max_capacitance -max_fanout
puts "antenna before the ECO: [check_antennas -report_file $reports/$::env(REPAIR_OUT)_antenna_input.rpt] nets"

set before {}
foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental

# repair_design buffers long nets but leaves a weak driver in place, and a
# few SRAM inputs sit just over their limit after rerouting. A buffer or
# inverter that drives an SRAM input slower than the limit less the slew
# margin becomes the _8 size of its kind.
# The limit is the smallest pin max_transition in the SRAM's slow Liberty.
set sram_lib [lsearch -inline $::env(SLOW_LIBS) *$::env(SRAM)*]
set file [open $sram_lib]
set limits [regexp -all -inline {\n\s*max_transition\s*:\s*"([0-9.]+)"} [read $file]]
close $file
if {[llength $limits] == 0} {
    error "no pin max_transition found in $sram_lib"
}
set sram_limit [tcl::mathfunc::min {*}[lmap {_ value} $limits {set value}]]
set limit [expr {$sram_limit * (1 - $::env(SLEW_MARGIN) / 100.0)}]
puts "SRAM input limit $sram_limit ns, upsizing above $limit ns"

set upsized 0
foreach inst [get_cells -filter "ref_name == $::env(SRAM)"] {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [get_property $pin slew_max] <= $limit} {
            continue
        }
        set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
        set master [get_property $driver ref_name]
        if {[regexp {^(sg13g2_(buf|inv))_([0-9]+)$} $master -> kind _ size] && $size < 8} {
            puts [format "%s slew %.3f ns: %s %s becomes %s_8" [get_full_name $pin] [get_property $pin slew_max] [get_full_name $driver] $master $kind]
            replace_cell $driver ${kind}_8
            incr upsized
        } else {
            puts [format "%s slew %.3f ns: driver %s %s left to repair_design" [get_full_name $pin] [get_property $pin slew_max] [get_full_name $driver] $master]
        }
    }
}
puts "SRAM input drivers upsized: $upsized"
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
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
puts "ECO changed or added $changed cells; [dict size $touched] nets are routed again"
global_route -end_incremental
set route_options [list -output_drc $reports/$::env(REPAIR_OUT)_drc.rpt -verbose 1]
detailed_route {*}$route_options

# diodes on every net that breaks an antenna rule, in rounds as after the
# first detailed route
for {set round 1} {[check_antennas -report_file $reports/$::env(REPAIR_OUT)_antenna_$round.rpt] && $round <= 5} {incr round} {
    repair_antennas
    detailed_route {*}$route_options
}
set left [check_antennas -report_file $reports/$::env(REPAIR_OUT)_antenna.rpt]
puts "antenna after the ECO: $left nets, after [expr {$round - 1}] rounds of repair"
check_placement -verbose

global_connect
write_db $::env(OUT)/$::env(REPAIR_OUT).odb
