# timing models: functional clocks with the built trees, and nothing of the
# surroundings, since the chip's own constraints give drivers, loads and
# budgets at its level
set shift_mode 0
set ::clock_tree_built 1
source constraints/clocks.sdc

# scan_en and test_mode low
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ring bridge and reset bounds, as in every mode
source constraints/crossings.sdc
