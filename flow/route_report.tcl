source flow/load.tcl
read_db $::env(OUT)/$::env(REPAIR_OUT).odb
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
read_spef -corner slow $::env(OUT)/$::env(REPAIR_OUT)_max.spef
read_spef -corner fast $::env(OUT)/$::env(REPAIR_OUT)_min.spef
set reports $::env(OUT)/reports

foreach corner {slow fast} {
    puts [format "%s after repair: setup wns %.3f tns %.2f, hold wns %.3f tns %.2f" $corner \
        [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
        [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area
report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack -digits 3 > $reports/$::env(REPAIR_OUT)_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -sort_by_slack -digits 3 > $reports/$::env(REPAIR_OUT)_hold_paths.txt
