source flow/load.tcl
read_db $::env(EXTRACT_DB)

# Extraction rewrites the router's patches, so it runs in a session of
# its own and the database is never written from here.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
