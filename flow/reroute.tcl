# ----------------------------------------------------------------------
# reroute.tcl  Routing on the routed database
# ----------------------------------------------------------------------

# Shared by the stages that route changed nets again once the block is
# routed: the ECO stage (flow/eco.tcl) and the grade's clock-leaf stage
# (grade/clock_leaves.tcl).

# Layers and global-route capacity as in the routing stage
# (flow/route.tcl)
proc reroute_layers {} {
  set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
  set_global_routing_layer_adjustment M2 0.60
  set_global_routing_layer_adjustment M3 0.50
  set_global_routing_layer_adjustment M4 0.30
  set_global_routing_layer_adjustment M5-M7 0.10
}

# Detailed route of the nets without wires, with the router's markers
# and the antenna check in the stage's reports, named after the stage
proc reroute_detail {name} {
  set_thread_count $::env(THREADS)
  detailed_route \
    -output_drc $::report_dir/${name}_drc.rpt \
    -verbose 1
  check_antennas -report_file $::report_dir/antenna_${name}.rpt
}
