# Antenna repair after a detailed route: diodes on every net over a rule,
# with a ratio margin, and the changes routed again, in rounds until
# check_antennas finds nothing or the rounds run out. Every stage that
# leaves routed wires calls it last, so that it also leaves them within
# the rule. Returns the nets still over a rule.
proc repair_antenna_rounds {prefix route_options} {
    set reports $::env(OUT)/reports
    for {set round 1} {$round <= $::env(ANTENNA_ROUNDS)} {incr round} {
        set nets [check_antennas -report_file ${prefix}_antenna_$round.rpt]
        if {$nets == 0} {
            break
        }
        puts "antenna round $round: $nets nets over a rule"
        repair_antennas -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN)
        detailed_route {*}$route_options
    }
    set left [check_antennas -report_file ${prefix}_antenna.rpt]
    puts "antenna after [expr {$round - 1}] rounds of repair: $left nets over a rule"
    return $left
}
