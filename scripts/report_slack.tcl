# Setup and hold slack by clock and mode at one corner, for a database
# before routing (placement or clock trees), where signoff's own timing
# check does not run. Usage:
#   SLACK_DB=FILE SLACK_MODE=func|shift SLACK_CORNER=slow|fast [SLACK_TREE=1] openroad -exit scripts/report_slack.tcl
# SLACK_TREE=1 reads the constraints with the trees built (propagated
# clocks); otherwise the clocks are ideal. Parasitics are estimated from
# placement. One corner and one mode are loaded a session, so no other
# corner's delays or mode's exceptions mix in.
set_thread_count 4
set corner $::env(SLACK_CORNER)
foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty $lib
}
read_db $::env(SLACK_DB)
source $::env(RC_SETTINGS)
set ::clock_tree_built [expr {[info exists ::env(SLACK_TREE)] && $::env(SLACK_TREE) == 1}]

set failures 0
set mode $::env(SLACK_MODE)
foreach _ {1} {
    read_sdc constraints/$mode.sdc
    estimate_parasitics -placement
    foreach clock [get_clocks *] {
        set name [get_full_name $clock]
        foreach {kind delay} {setup max hold min} {
            set paths [find_timing_paths -path_delay $delay -to $clock -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 1e30]
            if {[llength $paths] == 0} {
                puts "MISS  $mode $corner $name $kind: no timed path"
                incr failures
                continue
            }
            set worst 1e30
            set total 0.0
            foreach path $paths {
                set slack [get_property $path slack]
                set worst [expr {min($worst, $slack)}]
                if {$slack < 0} {
                    set total [expr {$total + $slack}]
                }
            }
            puts [format "%s %s %s %s: wns %.3f tns %.2f over %d endpoints" $mode $corner $name $kind $worst $total [llength $paths]]
        }
    }
}
if {$failures} {
    exit 1
}
