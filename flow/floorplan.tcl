# ----------------------------------------------------------------------
# floorplan.tcl  Core size, rows, tracks and tap cells
# ----------------------------------------------------------------------

source flow/settings.tcl

set flow_dir $::env(FLOW_DIR)

if {$::env(FLOORPLAN_STEP) eq "size"} {

  # ----------------------------------------------------------------------
  # Netlist
  # ----------------------------------------------------------------------

  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_libraries ss
  read_verilog $::env(NETLIST)
  link_design haast_lsu

  # ----------------------------------------------------------------------
  # Core size
  # ----------------------------------------------------------------------

  set block [ord::get_db_block]
  set cell_area  0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }

  # The outline is fixed at RTL freeze, so that a later RTL change moves
  # no pin or macro. It came from 53% utilization of the frozen netlist
  # (6,124.5 um2 of cells, 12,680.4 um2 of macros) at 1.6:1, in whole rows
  # and sites, with a 2.16 um margin for the pins on M4 and M5.
  set margin      2.16
  set core_width  239.760
  set core_height 148.230
  set die_width   [expr {$core_width + 2 * $margin}]
  set die_height  [expr {$core_height + 2 * $margin}]

  puts [format "cells        %10.1f um2" $cell_area]
  puts [format "macros       %10.1f um2" $macro_area]
  puts [format "core         %10.3f x %.3f um" $core_width $core_height]
  puts [format "die          %10.3f x %.3f um" $die_width $die_height]
  puts [format "utilization  %10.2f %%" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

  initialize_floorplan \
    -site      $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

  source $track_script

  write_db $flow_dir/2_1_size.odb

} else {

  # ----------------------------------------------------------------------
  # Tap cells
  # ----------------------------------------------------------------------

  read_db $flow_dir/2_3_pins.odb

  # Rows are cut around each macro by the halo that macros.py gave it.
  set halo {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getHalo]
      if {$box eq "NULL"} {
        error "macro [$inst getName] has no halo"
      }
      lappend halo [ord::dbu_to_microns [$box xMin]]
    }
  }
  set halo [lindex [lsort -real -unique $halo] end]

  tapcell \
    -distance       25 \
    -tapcell_master $tap_cell \
    -endcap_master  $tap_cell \
    -halo_width_x   $halo \
    -halo_width_y   $halo

  write_db $flow_dir/2_floorplan.odb
}
