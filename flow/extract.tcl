source $::env(FLOW_DIR)/common.tcl

read_db $::env(RESULTS)/$::env(EXTRACT_INPUT).odb

# Extraction rewrites the router's patches, so this session only writes the
# parasitics and never the database.
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $::env(RESULTS)/$::env(EXTRACT_INPUT).spef
