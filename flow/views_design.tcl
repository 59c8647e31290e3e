set_thread_count $::env(THREADS)
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_DB)

# abstract and netlist, without filler cells
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN).lef
write_verilog -remove_cells $::env(FILL_CELLS) $::env(VIEW_DIR)/$::env(DESIGN).v
write_verilog -include_pwr_gnd -remove_cells $::env(FILL_CELLS) $::env(VIEW_DIR)/$::env(DESIGN)_power.v
