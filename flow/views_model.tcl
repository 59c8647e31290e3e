set_thread_count $::env(THREADS)
set corner $::env(VIEW_CORNER)

# one corner in the session, so the model gets no other corner's delays
foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_DB)
read_sdc constraints/views.sdc
read_spef $::env(VIEW_SPEF)

# sign-off's on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

puts [format "%s: setup wns %.3f, hold wns %.3f" $corner [worst_slack -max] [worst_slack -min]]
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) $::env(VIEW_LIB)
