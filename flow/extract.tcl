# ----------------------------------------------------------------------
# extract.tcl  Parasitics of the routed database
# ----------------------------------------------------------------------

source flow/settings.tcl

set flow_dir $::env(FLOW_DIR)
set eco_input $::env(ECO_INPUT)
read_db $flow_dir/$eco_input.odb

# Extraction drops the router's patches from the database in memory, so
# it runs in a session of its own and the ECO stage reads the SPEF.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/$eco_input.spef
