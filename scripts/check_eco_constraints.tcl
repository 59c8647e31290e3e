# The ECO's targets as its constraints read: every clock's hold uncertainty
# at least ECO_MIN_HOLD_UNCERTAINTY and the design's max transition at most
# ECO_MAX_TRANSITION, in each mode file given. The constraints are written
# back by OpenSTA after reading, so sourced files and later overrides count.
# Usage: CHECK_DB=FILE CHECK_SDCS="a.sdc b.sdc" openroad -exit scripts/check_eco_constraints.tcl
set min_uncertainty [expr {[info exists ::env(ECO_MIN_HOLD_UNCERTAINTY)] ? $::env(ECO_MIN_HOLD_UNCERTAINTY) : 0.06}]
set max_transition [expr {[info exists ::env(ECO_MAX_TRANSITION)] ? $::env(ECO_MAX_TRANSITION) : 1.0}]
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_db $::env(CHECK_DB)
set scratch [expr {[info exists ::env(CHECK_SCRATCH)] ? $::env(CHECK_SCRATCH) : "/tmp"}]
file mkdir $scratch

set misses 0
foreach sdc [list $::env(CHECK_SDC)] {
    set ::clock_tree_built 1
    read_sdc $sdc
    set written $scratch/[file rootname [file tail $sdc]]_written.sdc
    write_sdc -no_timestamp $written
    set file [open $written]
    set lines [split [read $file] "\n"]
    close $file

    # hold uncertainty by clock, as written: -hold, or both when neither is named
    set hold {}
    set transition ""
    foreach line $lines {
        if {[regexp {^set_clock_uncertainty\s+(.*)$} $line -> rest]} {
            if {[regexp {\-from|\-to|\-rise|\-fall} $rest]} {
                puts "MISS  $sdc: inter-clock uncertainty not judged by this check: $line"
                incr misses
                continue
            }
            if {![regexp {^(?:(-setup|-hold)\s+)?([0-9.eE+-]+)\s+(?:\[get_clocks\s+\{?([^\]\}]+)\}?\]|([A-Za-z_][A-Za-z0-9_]*))$} $rest -> kind value listed bare]} {
                puts "MISS  $sdc: line not understood: $line"
                incr misses
                continue
            }
            if {$kind ne "-setup"} {
                foreach clock [expr {$listed ne "" ? $listed : $bare}] {
                    dict set hold $clock $value
                }
            }
        } elseif {[regexp {^set_max_transition\s+([0-9.eE+-]+)\s+\[current_design\]$} $line -> value]} {
            set transition $value
        } elseif {[regexp {^set_max_transition} $line]} {
            puts "NOTE  $sdc: pin or clock max transition left to sign-off: $line"
        }
    }
    foreach clock [all_clocks] {
        set name [get_name $clock]
        if {![dict exists $hold $name]} {
            puts "MISS  $sdc: clock $name has no hold uncertainty"
            incr misses
        } elseif {[dict get $hold $name] < $min_uncertainty - 1e-9} {
            puts "MISS  $sdc: clock $name hold uncertainty [dict get $hold $name] ns, under $min_uncertainty ns"
            incr misses
        } else {
            puts "ok    $sdc: clock $name hold uncertainty [dict get $hold $name] ns"
        }
    }
    if {$transition eq ""} {
        puts "MISS  $sdc: no max transition on the design"
        incr misses
    } elseif {$transition > $max_transition + 1e-9} {
        puts "MISS  $sdc: max transition $transition ns, over $max_transition ns"
        incr misses
    } else {
        puts "ok    $sdc: max transition $transition ns on the design"
    }
}
if {$misses} {
    puts "ECO constraints: $misses misses"
    exit 1
}
puts "ECO constraints: targets met in $::env(CHECK_SDC)"
