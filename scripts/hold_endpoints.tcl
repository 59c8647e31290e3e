# Hold endpoints of one mode at one corner, counted by slack. A report for
# the run record, not a check. One corner and one mode are loaded a
# session, so no other corner's delays or mode's exceptions mix in.
# Usage:
#   HOLD_DB=FILE HOLD_SPEF=FILE HOLD_MODE=func|shift [HOLD_SDC=FILE]
#   [HOLD_CORNER=fast] [HOLD_BINS="0.02 0.05"] openroad -exit scripts/hold_endpoints.tcl
# HOLD_SPEF is the extraction for that corner (sign-off's parasitics/CORNER.spef,
# or the flow's scaled one). Prints one line a bin, then the worst endpoints.
set_thread_count 4
set corner [expr {[info exists ::env(HOLD_CORNER)] ? $::env(HOLD_CORNER) : "fast"}]
set mode $::env(HOLD_MODE)
set sdc [expr {[info exists ::env(HOLD_SDC)] ? $::env(HOLD_SDC) : "constraints/$mode.sdc"}]
set bins [expr {[info exists ::env(HOLD_BINS)] ? $::env(HOLD_BINS) : "0.02 0.05"}]
foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty $lib
}
read_db $::env(HOLD_DB)
set ::clock_tree_built 1
read_sdc $sdc
read_spef $::env(HOLD_SPEF)

set paths [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 1e30]
if {[llength $paths] == 0} {
    error "no hold path timed in $mode at $corner"
}
set slacks {}
foreach path $paths {
    lappend slacks [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
set slacks [lsort -real -index 0 $slacks]
set edges [concat -1e30 $bins 1e30]
puts "hold endpoints, $mode, $corner corner, $sdc, [llength $slacks] endpoints"
for {set i 0} {$i < [llength $edges] - 1} {incr i} {
    set low [lindex $edges $i]
    set high [lindex $edges [expr {$i + 1}]]
    set count 0
    foreach entry $slacks {
        set slack [lindex $entry 0]
        if {$slack >= $low && $slack < $high} {
            incr count
        }
    }
    set label [expr {$low == -1e30 ? "under $high ns" : ($high == 1e30 ? "$low ns and over" : "$low to $high ns")}]
    puts [format "  %-22s %7d" $label $count]
}
puts "worst endpoints:"
foreach entry [lrange $slacks 0 9] {
    puts [format "  %8.4f  %s" {*}$entry]
}
