read_db $::env(VIEWS_ODB)

# Extraction rewrites the wires of the database in memory, so it runs in a
# session of its own that never writes the database back.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEWS_RULES)
write_spef $::env(VIEWS_SPEF)
