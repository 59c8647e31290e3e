# Nets whose slowest pin transition passes a limit at one corner, counted
# by cause: a long wire (the pins' half perimeter at or over SLEW_LONG_WIRE um), a
# high fanout (SLEW_FANOUT loads or more on a shorter wire), or else a weak
# driver. A report for planning a repair, not a check.
# Usage:
#   SLEW_DB=FILE SLEW_SPEF=FILE SLEW_SDC=FILE SLEW_LIMIT=1.0 [SLEW_CORNER=slow]
#   openroad -exit scripts/slew_nets.tcl
set_thread_count 4
set corner [expr {[info exists ::env(SLEW_CORNER)] ? $::env(SLEW_CORNER) : "slow"}]
set limit $::env(SLEW_LIMIT)
set long_wire [expr {[info exists ::env(SLEW_LONG_WIRE)] ? $::env(SLEW_LONG_WIRE) : 300}]
set high_fanout [expr {[info exists ::env(SLEW_FANOUT)] ? $::env(SLEW_FANOUT) : 6}]
foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty $lib
}
read_db $::env(SLEW_DB)
set ::clock_tree_built 1
read_sdc $::env(SLEW_SDC)
read_spef $::env(SLEW_SPEF)
report_check_types -max_slew -max_capacitance -max_fanout -violators > /dev/null

set block [ord::get_db_block]
set units [[$block getTech] getDbUnitsPerMicron]
set counts [dict create "long wire" 0 "fanout" 0 "weak driver" 0]
set rows {}
foreach net [get_nets *] {
    set slowest 0
    set slowest_pin ""
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set slew [get_property $pin slew_max]
        if {$slew > $slowest} {
            set slowest $slew
            set slowest_pin $pin
        }
    }
    if {$slowest <= $limit} {
        continue
    }
    set name [get_full_name $net]
    set dbnet [sta::sta_to_db_net $net]
    set xs {}
    set ys {}
    foreach iterm [$dbnet getITerms] {
        set box [$iterm getBBox]
        lappend xs [$box xCenter]
        lappend ys [$box yCenter]
    }
    foreach bterm [$dbnet getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xCenter]
        lappend ys [$box yCenter]
    }
    set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($units)}]
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set master [expr {$driver eq "" ? "port" : [get_property [get_cells -of_objects $driver] ref_name]}]
    if {$length >= $long_wire} {
        set cause "long wire"
    } elseif {$loads >= $high_fanout} {
        set cause "fanout"
    } else {
        set cause "weak driver"
    }
    dict incr counts $cause
    lappend rows [list $slowest $name $master $loads $length $cause]
}
puts "nets over $limit ns at the $corner corner ($::env(SLEW_SDC)): [llength $rows]"
dict for {cause count} $counts {
    puts [format "  %-12s %6d" $cause $count]
}
puts "slowest nets:"
foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 19] {
    puts [format "  %6.3f ns  %-50s %-22s %3d loads %8.1f um  %s" {*}$row]
}
