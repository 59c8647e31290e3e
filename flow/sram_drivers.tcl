# Drivers of SRAM inputs sized against the SRAM pins' own slew limit.
# repair_design buffers a long net but leaves a weak driver in place, so on
# the extracted wires a few SRAM inputs end just over their limit. A
# combinational driver whose SRAM input is slower than the limit less the
# slew margin becomes the largest size of its own kind up to _8 (a _16
# loads its own driver with twice the input capacitance).
# Flip-flops and clock gates keep their size. The limit is the smallest
# pin max_transition of the SRAM's slow Liberty. Returns the count.
proc sram_input_limit {} {
    set sram_lib [lsearch -inline $::env(SLOW_LIBS) *$::env(SRAM)*]
    set file [open $sram_lib]
    set limits [regexp -all -inline {\n\s*max_transition\s*:\s*"?([0-9.]+)"?} [read $file]]
    close $file
    if {[llength $limits] == 0} {
        error "no pin max_transition found in $sram_lib"
    }
    return [tcl::mathfunc::min {*}[lmap {_ value} $limits {set value}]]
}

proc size_sram_drivers {margin_percent} {
    set sram_limit [sram_input_limit]
    set limit [expr {$sram_limit * (1 - $margin_percent / 100.0)}]
    puts [format "SRAM input limit %.4f ns, drivers sized above %.4f ns" $sram_limit $limit]
    set upsized 0
    set left 0
    foreach inst [get_cells -filter "ref_name == $::env(SRAM)"] {
        foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq "" || [get_property $pin slew_max] <= $limit} {
                continue
            }
            set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
            set master [get_property $driver ref_name]
            set largest ""
            if {[regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> kind size] && ![regexp {df|dl|lgcp} $kind]} {
                foreach cell [get_lib_cells -quiet */${kind}_*] {
                    set name [get_name $cell]
                    if {[regexp "^${kind}_(\[0-9\]+)\$" $name -> other] && $other > $size && $other <= 8
                        && ($largest eq "" || $other > [lindex $largest 1])} {
                        set largest [list $name $other]
                    }
                }
            }
            if {$largest ne ""} {
                puts [format "%s slew %.3f ns: %s %s becomes %s" [get_full_name $pin] [get_property $pin slew_max] [get_full_name $driver] $master [lindex $largest 0]]
                replace_cell $driver [lindex $largest 0]
                incr upsized
            } else {
                puts [format "%s slew %.3f ns: driver %s %s has no larger size, left to repair_design" [get_full_name $pin] [get_property $pin slew_max] [get_full_name $driver] $master]
                incr left
            }
        }
    }
    puts "SRAM input drivers upsized: $upsized, left to repair_design: $left"
    return $upsized
}
