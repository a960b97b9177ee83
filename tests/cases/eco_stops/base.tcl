# ----------------------------------------------------------------------
# base.tcl  Small placed database in the place of release 1.0's
# ----------------------------------------------------------------------

# The ECO script reads $FLOW_DIR/6_final.odb. This one holds the small
# netlist of the pin-net check, placed and legal on a supply grid, without
# signal wires.
source flow/settings.tcl

source tests/cases/eco_check/read_block.tcl

initialize_floorplan -site $site -die_area {0 0 10 10} -core_area {1.08 1.08 8.64 8.64}
source $track_script

# ----------------------------------------------------------------------
# Supply grid
# ----------------------------------------------------------------------

# Rails and one M7 strap of each supply, as the legalisation of new cells
# looks for them
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains Core
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.078 0.078}
pdngen

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

# Ports b and c sit in the corner across the die from the cells, more
# than 10 um from the register, so that a cone gate reading them with
# the register's output is placed far enough away to need a leaf buffer.
# The other ports stay unplaced.
place_pin -pin_name b -layer M4 -location {9.9 9.5} -pin_size {0.2 0.072}
place_pin -pin_name c -layer M5 -location {9.5 9.9} -pin_size {0.072 0.2}

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  $inst setLocation [$core xMin] [$core yMin]
  $inst setPlacementStatus PLACED
}
detailed_placement
check_placement
global_connect
write_db $::env(FLOW_DIR)/6_final.odb

# ----------------------------------------------------------------------
# Lists of the edit step
# ----------------------------------------------------------------------

# The final step reads the cells and masters at the start and the fillers
# set aside. This database has no fillers.
set stream [open $::env(FLOW_DIR)/eco_start_cells.txt w]
foreach inst [$block getInsts] {
  puts $stream [list [$inst getName] [[$inst getMaster] getName]]
}
close $stream
close [open $::env(FLOW_DIR)/eco_fillers.txt w]
