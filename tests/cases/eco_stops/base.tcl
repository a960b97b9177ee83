# ----------------------------------------------------------------------
# base.tcl  Small placed database in the place of release 1.0's
# ----------------------------------------------------------------------

# The ECO script reads $FLOW_DIR/6_final.odb. This one holds the small
# netlist of the pin-net check, placed and legal, without wires.
source flow/settings.tcl

source tests/cases/eco_check/read_block.tcl

initialize_floorplan -site $site -die_area {0 0 10 10} -core_area {1.08 1.08 8.64 8.64}
source $track_script

set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  $inst setLocation [$core xMin] [$core yMin]
  $inst setPlacementStatus PLACED
}
detailed_placement
check_placement
write_db $::env(FLOW_DIR)/6_final.odb
