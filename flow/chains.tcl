# repair_timing can string rebuffer cells in series on one net and then stop
# on them. Every rebuffer that feeds only another one is removed.
proc remove_rebuffer_chains {} {
    set chained {}
    foreach buffer [get_cells rebuffer*] {
        set output [get_pins -of_objects $buffer -filter "direction == output"]
        set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
        if {[llength $loads] == 1 && [string match rebuffer* [get_full_name [get_cells -of_objects $loads]]]} {
            lappend chained [get_full_name $buffer]
        }
    }
    puts "rebuffer cells in series: [llength $chained]"
    if {[llength $chained]} {
        remove_buffers {*}$chained
    }
}
