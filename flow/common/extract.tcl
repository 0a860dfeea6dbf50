# ----------------------------------------------------------------------
# extract.tcl
# Parasitics of a routed database
# ----------------------------------------------------------------------

# Extraction drops the router's patches from the database in memory, so
# it runs in a session of its own ahead of any edit of the routes
read_db $::env(ROUTED_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF)
