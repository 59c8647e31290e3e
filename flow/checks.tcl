source flow/load.tcl
read_db $::env(CHECK_DB)
set failures {}

# constraints: every object named must exist
utl::teeStringBegin
read_sdc $::env(CHECK_SDC)
set messages [utl::teeStringEnd]
foreach line [split $messages "\n"] {
    if {[regexp {not found|matched nothing} $line]} {
        lappend failures "constraint matches nothing: $line"
    }
}

# every endpoint constrained, every register clocked, no loop
source $::env(RC_SETTINGS)
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set messages [string trim [utl::teeStringEnd]]
if {$messages ne ""} {
    lappend failures "check_setup: [lindex [split $messages "\n"] 0]"
}

# legal cells
if {[catch {check_placement -verbose} message]} {
    lappend failures "check_placement: $message"
}

# macros inside the core, on the manufacturing grid, apart
set block [ord::get_db_block]
set grid [expr {[[[ord::get_db] getTech] getManufacturingGrid]}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name leaves the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macros $name and [$other getName] overlap"
        }
    }
    lappend macros $inst
}
if {[llength $macros] != 8} {
    lappend failures "[llength $macros] macros instead of 8"
}

# every supply pin on its net, and each net in one piece
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr floating
        }
    }
}
if {$floating} {
    lappend failures "$floating supply pins on no net"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "check_power_grid $net: $message"
    }
}

puts "$::env(CHECK_SDC): [llength $failures] failures"
foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    exit 1
}
