source flow/load.tcl

set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "MISS  no database: give one with openroad -db FILE"
    exit 1
}
set misses {}

# CHECK_IDEAL=1 leaves the clocks ideal, for a database without a tree
if {!([info exists ::env(CHECK_IDEAL)] && $::env(CHECK_IDEAL))} {
    set ::clock_tree_built 1
}
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/func.sdc"}]
read_sdc $sdc
source $::env(RC_SETTINGS)
estimate_parasitics -placement
set corners {slow fast}
set clocks {clk_eq clk_tx clk_ring}
set port_spread 0.300
set sram_early {0.6 0.8}
set max_loads 8

# the database escapes brackets in names, the timer does not
proc plain {inst} {
    string map {\\ ""} [$inst getName]
}

# clock networks, port to sinks, through buffers, inverters and clock gates
set sinks {}
set sram_pins {}
foreach clock $clocks {
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend misses "no net on the $clock port"
        continue
    }
    set pending [list [$port getNet]]
    set seen {}
    set nets 0
    set worst 0
    set over {}
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr loads
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                dict lappend sram_pins $clock [list [plain $inst] [[$iterm getMTerm] getName]]
            } elseif {[$master findMTerm Q] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
                dict lappend sinks $clock [plain $inst]
            } else {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
        incr nets
        set worst [expr {max($worst, $loads)}]
        if {$loads > $max_loads} {
            lappend over "[$net getName] ($loads)"
        }
    }
    set fanout($clock) [list $nets $worst [llength $over]]
    set overloaded($clock) $over
    if {[llength $over]} {
        lappend misses "$clock: [llength $over] clock nets over $max_loads loads, up to $worst"
    }
    if {![dict exists $sinks $clock]} {
        lappend misses "$clock reaches no flop"
    }
}

# Port registers are those whose D or Q meets a port through logic alone.
# The scan ends and the test controls are left out, because stitching
# places the ends wherever their chain finishes.
set skipped {clk_eq clk_tx clk_ring rst_eq_n rst_tx_n rst_ring_n scan_en test_mode}
set port_registers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $name in $skipped || [string match scan_* $name] || [$bterm getNet] eq "NULL"} continue
    set pending [list [$bterm getNet]]
    set seen {}
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[$master isBlock] || [$master findMTerm GCLK] ne "NULL"} continue
            if {[$master findMTerm Q] ne "NULL"} {
                if {$pin in {D Q Q_N}} {
                    dict set port_registers [plain $inst] $name
                }
                continue
            }
            foreach other [$inst getITerms] {
                if {($input ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
                    lappend pending [$other getNet]
                }
            }
        }
    }
}

# rising-edge clock arrival at each pin, midway between early and late, by corner
worst_slack -max
proc arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> corner clock]} {
                dict lappend times "$clock $corner $side" [$path arrival]
            }
        }
        $paths finish
    }
    set found {}
    dict for {key values} $times {
        lassign $key clock corner side
        set value [expr {$side eq "min" ? [tcl::mathfunc::min {*}$values] : [tcl::mathfunc::max {*}$values]}]
        dict lappend found "$clock $corner" $value
    }
    set result {}
    dict for {key values} $found {
        if {[llength $values] == 2} {
            dict set result {*}$key [expr {1e9 * ([lindex $values 0] + [lindex $values 1]) / 2}]
        }
    }
    return $result
}

set latency {}
foreach pin [all_registers -clock_pins] {
    set inst [get_full_name [$pin instance]]
    dict for {clock times} [arrival $pin] {
        dict set latency $inst $clock $times
    }
}

proc mean {values} {
    expr {[llength $values] ? [tcl::mathop::+ 0.0 {*}$values] / [llength $values] : 0.0}
}

# insertion delay and port registers by clock and corner
puts [format "%-9s %-5s %6s %9s %9s %9s %6s %9s %9s %9s" clock corner flops "min (ns)" "mean" "max" ports "mean" "min" "max"]
foreach clock $clocks {
    if {![dict exists $sinks $clock]} continue
    foreach corner $corners {
        set all {}
        set ports {}
        set missing 0
        foreach inst [dict get $sinks $clock] {
            if {![dict exists $latency $inst $clock $corner]} {
                incr missing
                continue
            }
            set time [dict get $latency $inst $clock $corner]
            lappend all $time
            if {[dict exists $port_registers $inst]} {
                lappend ports [list $inst $time]
            }
        }
        if {$missing} {
            lappend misses "$clock $corner: no clock arrival at $missing flops"
        }
        if {![llength $all]} continue
        set flop_mean($clock,$corner) [mean $all]
        set times [lmap entry $ports {lindex $entry 1}]
        if {![llength $ports]} {
            lappend misses "$clock: no port registers found"
            puts [format "%-9s %-5s %6d %9.3f %9.3f %9.3f %6d" $clock $corner [llength $all] \
                [tcl::mathfunc::min {*}$all] $flop_mean($clock,$corner) [tcl::mathfunc::max {*}$all] 0]
            continue
        }
        set port_mean [mean $times]
        puts [format "%-9s %-5s %6d %9.3f %9.3f %9.3f %6d %9.3f %9.3f %9.3f" $clock $corner [llength $all] \
            [tcl::mathfunc::min {*}$all] $flop_mean($clock,$corner) [tcl::mathfunc::max {*}$all] \
            [llength $ports] $port_mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
        set off [lmap entry $ports {expr {abs([lindex $entry 1] - $port_mean)}}]
        set worst [tcl::mathfunc::max {*}$off]
        if {$worst > $port_spread} {
            set index [lsearch -real $off $worst]
            lappend misses [format "%s %s: port register %s is %.3f ns off the mean of %d port registers (limit %.3f)" \
                $clock $corner [lindex $ports $index 0] $worst [llength $ports] $port_spread]
        }

        # transmit stages by edge
        if {$clock eq "clk_tx"} {
            foreach stage {west east} prefix {tx_in_data tx_out_data} {
                set stage_times {}
                foreach entry $ports {
                    if {[string match "$prefix*" [dict get $port_registers [lindex $entry 0]]]} {
                        lappend stage_times [lindex $entry 1]
                    }
                }
                puts [format "%-9s %-5s %-16s %3d registers, mean %.3f ns" "" $corner "$stage stage" [llength $stage_times] [mean $stage_times]]
                if {![llength $stage_times]} {
                    lappend misses "clk_tx: no $stage stage registers at the $prefix ports"
                }
            }
        }
    }
}

# SRAM clock pins ahead of the clk_eq flops
puts [format "%-40s %-5s %9s %9s" "SRAM clock pin" corner "arrival" "ahead"]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [plain $inst]
    }
}
set clocked [expr {[dict exists $sram_pins clk_eq] ? [dict get $sram_pins clk_eq] : {}}]
foreach inst $macros {
    if {[lsearch -exact -index 0 $clocked $inst] < 0} {
        lappend misses "SRAM $inst has no pin on the clk_eq tree"
    }
}
if {![llength $macros]} {
    lappend misses "no SRAM in the database"
}
foreach entry $clocked {
    lassign $entry inst pin_name
    set pin [get_pins -quiet "$inst/$pin_name"]
    set times {}
    if {[llength $pin]} {
        set times [arrival $pin]
    }
    foreach corner $corners {
        if {![dict exists $times clk_eq $corner] || ![info exists flop_mean(clk_eq,$corner)]} {
            lappend misses "$inst/$pin_name: no clk_eq arrival at the $corner corner"
            continue
        }
        set time [dict get $times clk_eq $corner]
        set ahead [expr {$flop_mean(clk_eq,$corner) - $time}]
        puts [format "%-40s %-5s %9.3f %9.3f" "$inst/$pin_name" $corner $time $ahead]
        # the early clock serves the read path, so it is held at the slow corner only
        if {$corner eq "slow" && ($ahead < [lindex $sram_early 0] || $ahead > [lindex $sram_early 1])} {
            lappend misses [format "%s/%s: %.3f ns ahead of the mean clk_eq flop at the slow corner (limits %.1f to %.1f)" \
                $inst $pin_name $ahead {*}$sram_early]
        }
    }
}

# loads per clock net
puts [format "%-9s %10s %10s %10s" clock nets "max loads" "over $max_loads"]
foreach clock $clocks {
    if {[info exists fanout($clock)]} {
        puts [format "%-9s %10d %10d %10d" $clock {*}$fanout($clock)]
    }
}
foreach clock $clocks {
    if {[info exists overloaded($clock)]} {
        foreach net [lrange $overloaded($clock) 0 49] {
            puts "$clock net over $max_loads loads: $net"
        }
    }
}

foreach message $misses {
    puts "MISS  $message"
}
if {[llength $misses]} {
    puts "[llength $misses] misses"
    exit 1
}
puts "clock targets met"
