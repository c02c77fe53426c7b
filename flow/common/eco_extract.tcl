# Parasitics of an ECO's routed input. Extraction drops the router's patches
# from the database in memory, so it runs in a session of its own.

read_db $::env(ECO_INPUT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
