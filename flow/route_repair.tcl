source flow/load.tcl
read_db $::env(OUT)/$::env(REPAIR_IN).odb
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
source $::env(RC_SETTINGS)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set reports $::env(OUT)/reports

# parasitics of the routed wires, extracted in a session of their own
read_spef -corner slow $::env(OUT)/$::env(REPAIR_IN)_max.spef
read_spef -corner fast $::env(OUT)/$::env(REPAIR_IN)_min.spef
foreach corner {slow fast} {
    puts [format "%s as routed: setup wns %.3f tns %.2f, hold wns %.3f tns %.2f" $corner \
        [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
        [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}
report_check_types -max_slew -max_capacitance -max_fanout

source flow/sram_drivers.tcl
source flow/antenna.tcl

# Every cell keeps its place and size unless the repair below changes it.
# Nets on changed cells lose their wires and are routed again.
set before {}
foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental

# Some SRAM outputs run far to their capture flops, and at the slow
# corner's capacitance they pass the SRAM's 64 fF limit, which repair
# leaves alone on a macro's pin. Such a net gets a buffer at the pin.
set reach [expr {$::env(SRAM_OUTPUT_REACH) * 1000}]
set buffered 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM)} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || $net eq "NULL"} {
            continue
        }
        set pin [$iterm getBBox]
        set far 0
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                set box [$load getBBox]
                set far [expr {max($far, abs([$box xCenter] - [$pin xCenter]) + abs([$box yCenter] - [$pin yCenter]))}]
            }
        }
        if {$far > $reach} {
            set y [expr {[$pin yCenter] < [[[ord::get_db_block] getCoreArea] yCenter] ? [$pin yCenter] + 3000 : [$pin yCenter] - 3000}]
            set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $::env(SRAM_OUTPUT_BUFFER)] sram_output_buffer$buffered]
            $buffer setLocation [$pin xCenter] $y
            $buffer setPlacementStatus PLACED
            set output [odb::dbNet_create [ord::get_db_block] sram_output$buffered]
            foreach load [$net getITerms] {
                if {[$load isInputSignal]} {
                    $load disconnect
                    $load connect $output
                }
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $output
            incr buffered
        }
    }
}
puts "SRAM outputs buffered at the pin: $buffered"

# drivers of SRAM inputs against the pins' own limit, on the routed wires
size_sram_drivers $::env(SLEW_MARGIN)
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -sequence $::env(CTS_REPAIR_SEQUENCE)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 2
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
puts "repair changed or added $changed cells; [dict size $touched] nets are routed again"
global_route -end_incremental
set route_options [list -output_drc $reports/$::env(REPAIR_OUT)_drc.rpt -verbose 1]
detailed_route {*}$route_options

# rerouted nets can break an antenna rule again: this stage leaves its own
# wires within the rules
repair_antenna_rounds $reports/$::env(REPAIR_OUT) $route_options
check_placement -verbose

global_connect
write_db $::env(OUT)/$::env(REPAIR_OUT).odb
