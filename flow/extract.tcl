# Extraction of one database into SPEF, in a session of its own (EXTRACT_DB, EXTRACT_SPEF)
# extract_parasitics drops the router's patches from the database it reads, so a stage that goes
# on with its database after an extraction has the copy extracted here.
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
