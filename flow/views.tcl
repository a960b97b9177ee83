# ----------------------------------------------------------------------
# views.tcl  Hand-off views of the routed block
# ----------------------------------------------------------------------

source flow/settings.tcl

set flow_dir  $::env(FLOW_DIR)
set views_dir $::env(VIEWS_DIR)
set work_dir  $views_dir/work
set step      $::env(VIEW_STEP)
file mkdir $work_dir

read_db $flow_dir/6_final.odb

# ----------------------------------------------------------------------
# Abstract and netlist
# ----------------------------------------------------------------------

# Extraction drops the router's patches from the database in memory, so
# the abstract is written in a session that does not extract.
if {$step eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/haast_lsu.lef

  # Fill and tap cells hold no devices and have no Liberty, so the netlist
  # leaves them to the GDS.
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[string match {FILLER*} [$master getName]] || [string match {TAPCELL*} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $views_dir/haast_lsu.v
  exit
}

# ----------------------------------------------------------------------
# Parasitics and timing model of one corner
# ----------------------------------------------------------------------

# One corner a session. With several corners loaded, the fast timing view
# took the slow clock-to-output figures.
if {$step eq "corner"} {
  set corner $::env(VIEW_CORNER)
  read_libraries $corner

  # ASAP7 has one set of extraction rules, so both corners' files hold the
  # same parasitics.
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $views_dir/haast_lsu_$corner.spef
  read_spef $views_dir/haast_lsu_$corner.spef

  # The model is written from a copy of the functional constraints without
  # the port driving cell, which would otherwise add its delay (about
  # 25 ps) to every arc that the parent times from the clock port.
  set model_sdc $work_dir/model_$corner.sdc
  set source_file [open $::env(FUNC_SDC)]
  set text [read $source_file]
  close $source_file
  set kept {}
  foreach line [split $text \n] {
    if {![string match set_driving_cell* [string trim $line]]} {
      lappend kept $line
    }
  }
  set kept [join $kept \n]
  if {[string first set_driving_cell $kept] >= 0} {
    error "$::env(FUNC_SDC) sets a driving cell in a form that the copy cannot leave out"
  }
  set copy_file [open $model_sdc w]
  puts $copy_file $kept
  close $copy_file

  # The constraints are read on the extracted parasitics, so that each
  # port budget refers to the register that sign-off chooses.
  set ::clock_tree_built 1
  read_sdc $model_sdc

  write_timing_model -library_name haast_lsu_$corner $views_dir/haast_lsu_$corner.lib
  exit
}

# ----------------------------------------------------------------------
# Constraints of one mode
# ----------------------------------------------------------------------

# Both corners are loaded, so that each port budget refers to the register
# nearest the mean clock arrival at SS and at FF alike. The written file
# names that register, and needs no helper from the sign-off setup.
if {$step eq "mode"} {
  set mode $::env(VIEW_MODE)
  read_libraries {ss ff}
  foreach corner {ss ff} {
    read_spef -corner $corner $views_dir/haast_lsu_$corner.spef
  }

  set ::clock_tree_built 1
  read_sdc $::env(MODE_SDC)
  write_sdc -no_timestamp $views_dir/haast_lsu_$mode.sdc
  exit
}

error "unknown VIEW_STEP $step"
