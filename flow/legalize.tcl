# ----------------------------------------------------------------------
# legalize.tcl  Legal copy of the global placement for CI checks
# ----------------------------------------------------------------------

source flow/settings.tcl

set flow_dir $::env(FLOW_DIR)

read_db $flow_dir/4_3_stitched.odb

# CI ends at global placement, so its checks read this legal copy. The
# flow's own placement repair (place.tcl) starts from the stitched
# database and never reads this one.
detailed_placement
check_placement -verbose
write_db  $flow_dir/4_3_legal.odb
write_def $flow_dir/4_3_legal.def
