source flow/load.tcl
read_db $::env(ECO_OUT)/6_final.odb
set ::clock_tree_built 1
read_sdc constraints/eco/flow.sdc
read_spef -corner slow $::env(ECO_OUT)/6_final_max.spef
read_spef -corner fast $::env(ECO_OUT)/6_final_min.spef
set reports $::env(ECO_OUT)/reports

foreach corner {slow fast} {
    puts [format "%s after the ECO: setup wns %.4f tns %.2f, hold wns %.4f tns %.2f" $corner \
        [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
        [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area
report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack -digits 3 > $reports/eco_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -sort_by_slack -digits 3 > $reports/eco_hold_paths.txt
