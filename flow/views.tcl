# ----------------------------------------------------------------------
# views.tcl  Hand-off views of the routed block
# ----------------------------------------------------------------------

source flow/settings.tcl

set flow_dir  $::env(FLOW_DIR)
set views_dir $::env(VIEWS_DIR)
set corner    $::env(VIEW_CORNER)
file mkdir $views_dir

read_db $flow_dir/6_final.odb

# One corner a session. With several corners loaded, the fast timing view
# took the slow clock-to-output figures.
read_libraries $corner
source $rc_script

# The view is written from a copy of the constraints without the port
# driving cell, which would otherwise add its delay to every arc that an
# integrator times from the clock port.
set sdc_copy $views_dir/haast_lsu_views.sdc
set source_file [open $::env(FUNC_SDC)]
set copy_file   [open $sdc_copy w]
foreach line [split [read $source_file] \n] {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $copy_file $line
  }
}
close $source_file
close $copy_file

set ::clock_tree_built 1
read_sdc $sdc_copy

# ----------------------------------------------------------------------
# Parasitics and timing view
# ----------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/haast_lsu.spef
read_spef $views_dir/haast_lsu.spef

set_case_analysis 0 [get_ports scan_en]
write_timing_model -library_name haast_lsu_$corner $views_dir/haast_lsu_$corner.lib

# ----------------------------------------------------------------------
# Abstract, netlist and constraints
# ----------------------------------------------------------------------

# These do not depend on the corner and are written in the slow session.
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/haast_lsu.lef
  write_verilog $views_dir/haast_lsu.v
  write_sdc -no_timestamp $views_dir/haast_lsu.sdc
}
