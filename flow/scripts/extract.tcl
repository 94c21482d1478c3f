# parasitics of a routed database with the kit's extraction rules, in a
# session of its own, because extraction drops the router's patches from the
# database in memory
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
