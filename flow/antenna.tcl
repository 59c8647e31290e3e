# Antenna repair after a detailed route: diodes on every net within the
# ratio margin of a rule, and the changes routed again, in rounds until a
# round adds no diode. Every stage that leaves routed wires calls it last,
# so that it also leaves them within the rule. Returns the nets still over
# a rule by check_antennas, which has no margin.
proc repair_antenna_rounds {prefix route_options} {
    set block [ord::get_db_block]
    set rounds 0
    set diodes 0
    for {set round 1} {$round <= $::env(ANTENNA_ROUNDS)} {incr round} {
        set before [llength [$block getInsts]]
        repair_antennas -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN)
        set added [expr {[llength [$block getInsts]] - $before}]
        if {$added == 0} {
            break
        }
        puts "antenna round $round: $added diodes"
        incr diodes $added
        incr rounds
        detailed_route {*}$route_options
    }
    set left [check_antennas -report_file ${prefix}_antenna.rpt]
    puts "antenna after $rounds rounds of repair ($diodes diodes, ratio margin $::env(ANTENNA_MARGIN)%): $left nets over a rule"
    return $left
}
