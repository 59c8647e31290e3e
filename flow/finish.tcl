source flow/load.tcl
read_db $::env(OUT)/5_6_signoff_eco.odb

# filler cells in every gap of the rows; decap cells are left out because
# they break Metal1 spacing beside routed wires
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

write_db $::env(OUT)/6_final.odb
write_def $::env(OUT)/6_final.def
