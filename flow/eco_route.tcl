# Routing of the ECO's changed nets, and the antenna rounds after it.
#
# ECO_ROUTE selects which nets a detailed route holds:
#   clocks   every clock net is held (the default)
#   all      every net that the call does not route is held
#   inplace  none: the router may rip up and reroute any regular net, as in
#            release 1.0
#   scratch  every clock net, in a scratch OpenROAD session read from a DEF
#            of the stage (flow/eco_scratch.tcl); the regular nets whose
#            wiring the scratch route changed are spliced back into this
#            session's database (scripts/def_splice.py)
# A held net's wire is copied as special wires, shape for shape, and the net
# is made special, so that the detailed router only avoids it. The router
# neither reads nor writes a special net's regular wire, so once the copies
# are removed and the net is regular again it has exactly the wire that it
# had before the call.
#
# With ECO_KEEPOUT (default 1), the new and resized cells are legalized
# clear of the clock nets' Metal1 and Metal2 shapes and Via1 and Via2, by
# placement blockages that are removed again before the fillers go in: a
# cell whose pin lies under a held clock wire cannot be reached without
# moving that wire.
#
# Each detailed_route call writes its own DRC report, <tag>_drc.rpt, and,
# with ECO_DIAGNOSE set, one report a pass (<tag>_drc.rpt-<pass>.rpt, from
# the second pass on, as the router writes them) and the DEF after the call
# (<tag>.def).

proc eco_route_form {} {
    set form [expr {[info exists ::env(ECO_ROUTE)] ? $::env(ECO_ROUTE) : "clocks"}]
    if {$form ni {clocks all inplace scratch}} {
        error "ECO_ROUTE is '$form'; it is clocks, all, inplace or scratch"
    }
    return $form
}

proc eco_diagnose {} {
    return [expr {[info exists ::env(ECO_DIAGNOSE)] && $::env(ECO_DIAGNOSE) ne "" && $::env(ECO_DIAGNOSE) ne "0"}]
}

# The metal of one wire as rectangles and vias, decoded as the router reads
# a regular wire: a segment runs between two points of a path on its layer
# and extends by half the layer's width at each end unless the point gives
# its own extension; a via sits at the last point and changes the layer; a
# patch is a rectangle about the last point. Returns a list of
# {rect layer x1 y1 x2 y2} and {via techvia|blockvia object x y}.
# the decoder's opcodes by name
proc eco_opcode {value} {
    foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
        if {$value == [set ::odb::dbWireDecoder_$name]} {
            return $name
        }
    }
    error "wire opcode $value not known"
}

proc eco_wire_shapes {wire} {
    set shapes {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer NULL
    set have_point 0
    while {1} {
        set op [eco_opcode [$decoder next]]
        switch -- $op {
            PATH - JUNCTION {
                # a new path on the decoder's layer
                set layer [$decoder getLayer]
                set have_point 0
            }
            POINT - POINT_EXT {
                set ext -1
                if {$op eq "POINT_EXT"} {
                    lassign [$decoder getPoint_ext] x y ext
                } else {
                    lassign [$decoder getPoint] x y
                }
                if {$have_point && ($x != $px || $y != $py)} {
                    set width [$layer getWidth]
                    set horizontal [expr {$y == $py}]
                    if {$horizontal != ([$layer getDirection] eq "HORIZONTAL")} {
                        set width [$layer getWrongWayWidth]
                    }
                    set half [expr {$width / 2}]
                    set default [expr {[$layer getWidth] / 2}]
                    set begin_ext [expr {$pext < 0 ? $default : $pext}]
                    set end_ext [expr {$ext < 0 ? $default : $ext}]
                    if {$horizontal} {
                        if {$x > $px} {
                            lappend shapes [list rect $layer [expr {$px - $begin_ext}] [expr {$y - $half}] [expr {$x + $end_ext}] [expr {$y + $half}] H]
                        } else {
                            lappend shapes [list rect $layer [expr {$x - $end_ext}] [expr {$y - $half}] [expr {$px + $begin_ext}] [expr {$y + $half}] H]
                        }
                    } elseif {$x == $px} {
                        if {$y > $py} {
                            lappend shapes [list rect $layer [expr {$x - $half}] [expr {$py - $begin_ext}] [expr {$x + $half}] [expr {$y + $end_ext}] V]
                        } else {
                            lappend shapes [list rect $layer [expr {$x - $half}] [expr {$y - $end_ext}] [expr {$x + $half}] [expr {$py + $begin_ext}] V]
                        }
                    } else {
                        error "diagonal segment in [[$wire getNet] getName]"
                    }
                }
                set px $x
                set py $y
                set pext $ext
                set have_point 1
            }
            VIA - TECH_VIA {
                # a via at the last point; the path goes on from it on the
                # via's other layer, with the default extension
                if {$op eq "VIA"} {
                    set via [$decoder getVia]
                    lappend shapes [list via blockvia $via $px $py]
                } else {
                    set via [$decoder getTechVia]
                    lappend shapes [list via techvia $via $px $py]
                }
                set bottom [$via getBottomLayer]
                set top [$via getTopLayer]
                set layer [expr {[$layer getName] eq [$top getName] ? $bottom : $top}]
                set pext -1
            }
            RECT {
                # a patch about the last point; the decoder's getRect has no
                # Tcl form, so the four offsets are read from the wire: the
                # RECT's operand and the three operands after it
                set index [$decoder getJunctionId]
                lassign [lmap i {0 1 2 3} {$wire getData [expr {$index + $i}]}] left bottom right top
                lappend shapes [list rect $layer [expr {$px + $left}] [expr {$py + $bottom}] [expr {$px + $right}] [expr {$py + $top}] P]
            }
            ITERM - BTERM {
            }
            END_DECODE {
                break
            }
            default {
                # SHORT, VWIRE and RULE do not occur in this design's wires
                error "wire opcode $op not handled in [[$wire getNet] getName]"
            }
        }
    }
    return $shapes
}

# Holds the routed nets outside $routed (a dict of net names), every one or
# only the clock nets: copies each one's wire as special wires and makes it
# special. Returns the held nets.
proc eco_hold_nets {routed clocks_only} {
    set block [ord::get_db_block]
    set held {}
    set boxes 0
    set grown 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $routed [$net getName]]
            || ($clocks_only && [$net getSigType] ne "CLOCK")} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set swire [odb::dbSWire_create $net ROUTED]
        foreach shape [eco_wire_shapes $wire] {
            if {[lindex $shape 0] eq "via"} {
                lassign $shape - kind via x y
                odb::dbSBox_create $swire $via $x $y IOWIRE
            } else {
                lassign $shape - layer x1 y1 x2 y2 kind
                # the router reads a special box as a centre line and a
                # width taken from its even side; a patch with two odd
                # sides is grown by one unit, so that the copy covers it
                set dx [expr {$x2 - $x1}]
                set dy [expr {$y2 - $y1}]
                if {$kind eq "H"} {
                    set direction $::odb::dbSBox_HORIZONTAL
                } elseif {$kind eq "V"} {
                    set direction $::odb::dbSBox_VERTICAL
                } elseif {$dy % 2 == 0 && ($dx % 2 != 0 || $dy <= $dx)} {
                    set direction $::odb::dbSBox_HORIZONTAL
                } elseif {$dx % 2 == 0} {
                    set direction $::odb::dbSBox_VERTICAL
                } else {
                    incr y2
                    incr grown
                    set direction $::odb::dbSBox_HORIZONTAL
                }
                odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 IOWIRE $direction
            }
            incr boxes
        }
        # the router rewrites the wire of every net that has one and is not
        # FIXED, so the held net's wire is detached for the call
        $wire detach
        $net setSpecial
        $net clearGuides
        lappend held [list $net $wire]
    }
    puts "held: [llength $held] nets as special wires, $boxes shapes ($grown patches grown by one unit); [dict size $routed] nets routed"
    return $held
}

# Placement blockages over the clock nets' shapes on Metal1 and Metal2 and
# their Via1 and Via2, each grown by $margin on every side. Returns them.
proc eco_clock_keepouts {margin} {
    set block [ord::get_db_block]
    set keepouts {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
            continue
        }
        foreach shape [eco_wire_shapes [$net getWire]] {
            if {[lindex $shape 0] eq "via"} {
                lassign $shape - kind via x y
                if {[[$via getBottomLayer] getName] ni {Metal1 Metal2}} {
                    continue
                }
                set box [$via getBBox]
                set x1 [expr {$x + [$box xMin]}]
                set y1 [expr {$y + [$box yMin]}]
                set x2 [expr {$x + [$box xMax]}]
                set y2 [expr {$y + [$box yMax]}]
            } else {
                lassign $shape - layer x1 y1 x2 y2
                if {[$layer getName] ni {Metal1 Metal2}} {
                    continue
                }
            }
            lappend keepouts [odb::dbBlockage_create $block [expr {$x1 - $margin}] [expr {$y1 - $margin}] \
                [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
        }
    }
    puts "clock keepouts: [llength $keepouts] placement blockages, [expr {$margin / double([$block getDbUnitsPerMicron])}] um about each shape"
    return $keepouts
}

proc eco_keepout {} {
    return [expr {![info exists ::env(ECO_KEEPOUT)] || $::env(ECO_KEEPOUT) ne "0"}]
}

# Gives the held nets back their regular form: the special copies go, and
# the wire, which the router did not read, is the one from before.
proc eco_release_nets {held} {
    foreach entry $held {
        lassign $entry net wire
        $net destroySWires
        $net clearSpecial
        $wire attach $net
    }
}

# Clears the pin-access catalog that the base's routes left in the database,
# so that the router computes the access of every pin afresh, as in a
# session read from a DEF: with held nets special, a catalog that mixes the
# base's access points with new ones stops the router as it writes its
# result (DRT-0300).
proc eco_clear_pin_access {} {
    set block [ord::get_db_block]
    set last -1
    foreach inst [$block getInsts] {
        set last [expr {max($last, [$inst getPinAccessIdx])}]
        $inst setPinAccessIdx -1
    }
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            for {set index 0} {$index <= $last} {incr index} {
                $master clearPinAccess $index
            }
        }
    }
    puts "pin access: catalog of [expr {$last + 1}] patterns a master cleared"
}

# Reads the steps of scripts/def_splice.py and gives each net listed there
# the wire that they describe, in place of its own.
proc eco_splice {path} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set encoder [odb::dbWireEncoder]
    set open 0
    set nets 0
    set vias 0
    set via NULL
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        set fields [split $line]
        switch -- [lindex $fields 0] {
            via {
                set name [lindex $fields 1]
                if {[$block findVia $name] ne "NULL"} {
                    error "splice: block via $name exists already"
                }
                set via [odb::dbVia_create $block $name]
                $via setDefault 1
                incr vias
            }
            viarect {
                lassign $fields - layer x1 y1 x2 y2
                odb::dbBox_create $via [$tech findLayer $layer] $x1 $y1 $x2 $y2
            }
            net {
                set name [lindex $fields 1]
                set net [$block findNet $name]
                if {$net eq "NULL"} {
                    error "splice: net $name not in the database"
                }
                if {[$net getSigType] eq "CLOCK"} {
                    error "splice: clock net $name"
                }
                set wire [$net getWire]
                if {$wire ne "NULL"} {
                    odb::dbWire_destroy $wire
                }
                $encoder begin [odb::dbWire_create $net]
                set open 1
                incr nets
            }
            path {
                lassign $fields - layer type
                $encoder newPath [$tech findLayer $layer] $type
            }
            point {
                if {[llength $fields] == 4} {
                    $encoder addPoint [lindex $fields 1] [lindex $fields 2] [lindex $fields 3]
                } else {
                    $encoder addPoint [lindex $fields 1] [lindex $fields 2]
                }
            }
            techvia {
                set name [lindex $fields 1]
                set techvia [$tech findVia $name]
                if {$techvia eq "NULL"} {
                    error "splice: tech via $name not found"
                }
                $encoder addTechVia $techvia
            }
            blockvia {
                set name [lindex $fields 1]
                set blockvia [$block findVia $name]
                if {$blockvia eq "NULL"} {
                    error "splice: block via $name not found"
                }
                $encoder addVia $blockvia
            }
            rect {
                lassign $fields - x1 y1 x2 y2
                $encoder addRect $x1 $y1 $x2 $y2
            }
            end {
                $encoder end
                set open 0
            }
            "" {
            }
            default {
                error "splice: unparsed line '$line'"
            }
        }
    }
    close $channel
    if {$open} {
        error "splice: $path ends inside a net"
    }
    puts "splice: $nets nets rewired, $vias block vias added"
}

# The detailed route of one call in a scratch session read from a DEF,
# with the guides of this session; the nets that it changed are spliced
# back.
proc eco_route_scratch {tag options} {
    set dir $::env(ECO_OUT)/scratch
    file mkdir $dir
    write_def $dir/${tag}_in.def
    write_guides $dir/${tag}.guide
    set ::env(SCRATCH_DEF) $dir/${tag}_in.def
    set ::env(SCRATCH_GUIDES) $dir/${tag}.guide
    set ::env(SCRATCH_OUT) $dir/${tag}_out.def
    set ::env(SCRATCH_OPTIONS) $options
    exec openroad -no_init -threads $::env(THREADS) -exit flow/eco_scratch.tcl >& $dir/${tag}.log
    exec python3 scripts/def_splice.py --before $dir/${tag}_in.def --after $dir/${tag}_out.def \
        --splice $dir/${tag}.splice >& $dir/${tag}_splice.log
    eco_splice $dir/${tag}.splice
}

# One detailed route of the nets in $routed. Returns the violations that
# the router reports at its end.
proc eco_route {tag routed} {
    set reports $::env(ECO_OUT)/reports
    set options [list -output_drc $reports/${tag}_drc.rpt -verbose 1]
    if {[eco_diagnose]} {
        lappend options -drc_report_iter_step 1
    }
    set held {}
    set start [clock seconds]
    if {[eco_route_form] eq "scratch"} {
        eco_route_scratch $tag $options
    } else {
        if {[eco_route_form] ne "inplace"} {
            set held [eco_hold_nets $routed [expr {[eco_route_form] eq "clocks"}]]
            eco_clear_pin_access
        }
        detailed_route {*}$options
        eco_release_nets $held
    }
    puts "$tag: [eco_route_form] route of [dict size $routed] nets in [expr {[clock seconds] - $start}] s"
    if {[eco_diagnose]} {
        write_def $::env(ECO_OUT)/diag/${tag}.def
    }
}

# Nets of the instances added since $before (a dict of instance names).
proc eco_nets_of_new_cells {before} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $before [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] 1
            }
        }
    }
    return $nets
}

# Antenna rounds as flow/antenna.tcl runs them, with each round's route in
# the selected form: diodes on every net within the ratio margin of a rule,
# and the nets that got a diode routed again. Returns the nets still over a
# rule by check_antennas.
proc eco_antenna_rounds {{tag eco}} {
    set block [ord::get_db_block]
    set rounds 0
    set diodes 0
    for {set round 1} {$round <= $::env(ANTENNA_ROUNDS)} {incr round} {
        set before {}
        foreach inst [$block getInsts] {
            dict set before [$inst getName] 1
        }
        # The clock nets are held while diodes go in. A diode placed over a
        # clock net's route makes the global router drop that net's wire,
        # and nothing in the ECO routes a clock net again.
        set held [eco_hold_nets {} 1]
        repair_antennas -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN)
        eco_release_nets $held
        set added [expr {[llength [$block getInsts]] - [dict size $before]}]
        if {$added == 0} {
            break
        }
        set routed [eco_nets_of_new_cells $before]
        puts "antenna round $round: $added diodes on [dict size $routed] nets: [dict keys $routed]"
        incr diodes $added
        incr rounds
        eco_route ${tag}_antenna_$round $routed
    }
    set left [check_antennas -report_file $::env(ECO_OUT)/reports/${tag}_antenna.rpt]
    puts "antenna after $rounds rounds of repair ($diodes diodes, ratio margin $::env(ANTENNA_MARGIN)%): $left nets over a rule"
    return $left
}

# Frozen cells: flops, latches, clock gates, every driver of a clock net and
# the SRAMs; the clock nets are marked dont_touch. Flops and clock gates are
# kept at their size by barring every other sequential master, because
# marking them dont_touch would also bar buffers at their inputs. Returns the
# frozen cells (a dict of names) and the clock nets.
proc eco_freeze {} {
    set block [ord::get_db_block]
    set frozen {}
    set clock_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            lappend clock_nets [$net getName]
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    dict set frozen [[$iterm getInst] getName] 1
                }
            }
        }
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock]} {
            dict set frozen [$inst getName] 1
        }
    }
    set sequential {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master isSequential]} {
                lappend sequential [$master getName]
            }
        }
    }
    set_dont_use $sequential
    set ::eco_routed_clocks {}
    foreach name $clock_nets {
        set net [$block findNet $name]
        $net setDoNotTouch 1
        if {[$net getWire] ne "NULL"} {
            dict set ::eco_routed_clocks $name 1
        }
    }
    puts "frozen: [dict size $frozen] cells, [llength $clock_nets] clock nets, [dict size $::eco_routed_clocks] of them routed"
    return [list $frozen $clock_nets]
}

# Every clock net that was routed when the stage froze it must still have
# its wire.
proc eco_thaw {clock_nets} {
    set block [ord::get_db_block]
    set lost {}
    foreach name $clock_nets {
        set net [$block findNet $name]
        $net setDoNotTouch 0
        if {[dict exists $::eco_routed_clocks $name] && [$net getWire] eq "NULL"} {
            lappend lost $name
        }
    }
    if {[llength $lost]} {
        error "clock nets without their wire: $lost"
    }
}
