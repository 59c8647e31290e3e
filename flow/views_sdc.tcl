set_thread_count $::env(THREADS)
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_DB)

# one mode a session, with every command resolved for the chip level
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(VIEW_SDC)] ? $::env(VIEW_SDC) : "constraints/$::env(VIEW_MODE).sdc"}]
write_sdc -no_timestamp $::env(VIEW_DIR)/$::env(DESIGN)_$::env(VIEW_MODE).sdc
