# Setup slack of every endpoint at the slow corner in the functional mode,
# counted by unit (the first part of the endpoint's instance name), on a
# database before routing. Usage:
#   SLACK_DB=FILE [SLACK_TREE=1] openroad -exit scripts/slack_by_unit.tcl
# Clocks are ideal unless SLACK_TREE=1; parasitics are estimated from
# placement.
set_thread_count 4
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_db $::env(SLACK_DB)
source $::env(RC_SETTINGS)
set ::clock_tree_built [expr {[info exists ::env(SLACK_TREE)] && $::env(SLACK_TREE) == 1}]
read_sdc constraints/func.sdc
estimate_parasitics -placement

set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 1e30]
if {[llength $paths] == 0} {
    puts "MISS no timed path"
    exit 1
}

# units are the top's instances; ports and top-level cells count as top
set bins {0.0 0.5 1.0 2.0}
array set worst {}
array set count {}
foreach path $paths {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    if {[string first . $name] > 0} {
        set unit [lindex [split $name .] 0]
    } else {
        set unit top
    }
    set slack [get_property $path slack]
    if {![info exists worst($unit)]} {
        set worst($unit) $slack
        set count($unit) [list 0 0 0 0 0]
    }
    set worst($unit) [expr {min($worst($unit), $slack)}]
    set tally $count($unit)
    lset tally 0 [expr {[lindex $tally 0] + 1}]
    for {set index 0} {$index < [llength $bins]} {incr index} {
        if {$slack < [lindex $bins $index]} {
            lset tally [expr {$index + 1}] [expr {[lindex $tally [expr {$index + 1}]] + 1}]
        }
    }
    set count($unit) $tally
}

puts [format "%-22s %9s %9s %8s %8s %8s %8s" unit worst endpoints "<0" "<0.5" "<1.0" "<2.0"]
foreach unit [lsort [array names worst]] {
    puts [format "%-22s %9.3f %9d %8d %8d %8d %8d" $unit $worst($unit) {*}$count($unit)]
}
