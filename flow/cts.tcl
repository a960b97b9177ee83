# ----------------------------------------------------------------------
# cts.tcl  Clock tree, propagated constraints and repair
# ----------------------------------------------------------------------

source flow/settings.tcl

set flow_dir   $::env(FLOW_DIR)
set report_dir $flow_dir/reports
file mkdir $report_dir

# ----------------------------------------------------------------------
# Mirroring
# ----------------------------------------------------------------------

# optimize_mirroring visits nets in the order of a table keyed by their
# addresses. In the repair's session those follow the threads' memory
# allocation and change from run to run, so the cells are mirrored in a
# session of their own, which repeats (run Q2).
if {$::env(CTS_STEP) eq "mirror"} {
  if {$mirror_cells} {
    read_db $flow_dir/5_3_repaired.odb
    optimize_mirroring
    check_placement -verbose
    write_db $flow_dir/5_cts.odb
  }
  exit
}

if {$::env(CTS_STEP) eq "tree"} {
  read_db $flow_dir/4_place.odb
} else {
  read_db $flow_dir/5_2_restitched.odb
}
read_libraries {ss ff}
set_dont_use $dont_use_cells
set_estimate_rc

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25

if {$::env(CTS_STEP) eq "tree"} {

read_sdc $::env(FUNC_SDC)

# ----------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------

# The tree builder gives macros a tree of their own, which clocked the
# SRAMs well ahead of the flip-flops around them. Their clock pins are
# taken off the net here and joined to the nearest register leaf after
# the tree is built.
set sram_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend sram_pins [list $pin [[$pin getNet] getName]]
  $pin disconnect
}
puts "SRAM clock pins taken off the tree: [llength $sram_pins]"

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# BUFx12 in LVT drives the whole tree, with BUFx24 at the root. Clock
# wires are estimated and routed on M5 to M7, where the resistance per
# micron is about a third of the lower layers'. The root nets get no
# non-default rule, because with one the incremental global route after
# repair stopped on an edge whose usage had wrapped below zero (GRT-0228,
# usage 65535).
set clock_buffer BUFx12_ASAP7_75t_L
set root_buffer  BUFx24_ASAP7_75t_L

clock_tree_synthesis \
  -buf_list $clock_buffer \
  -root_buf $root_buffer \
  -sink_clustering_enable \
  -balance_levels \
  -apply_ndr none \
  -dont_use_dummy_load

# ----------------------------------------------------------------------
# SRAM clock buffers
# ----------------------------------------------------------------------

# Each SRAM gets a clock buffer of its own beside its clock pin, fed from
# the net that drives the nearest register leaf buffer, so that it sits at
# the leaf level of the register tree. Hung on a leaf itself, two macros
# loaded one leaf with 15 um of wire, and a flip-flop on it saw 69 ps of
# clock slew at TT (run R3). The search passes through tree buffers but
# not through clock gates, so each SRAM takes the ungated clock.
proc leaf_nets {net} {
  set leaves {}
  set has_flop 0
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      continue
    }
    set inst [$pin getInst]
    if {[string match BUFx* [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend leaves {*}[leaf_nets [$out getNet]]
        }
      }
    } elseif {[string match SDFH* [[$inst getMaster] getName]]} {
      set has_flop 1
    }
  }
  if {$has_flop} {
    lappend leaves $net
  }
  return $leaves
}

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $clock_buffer]
foreach entry $sram_pins {
  lassign $entry pin net_name
  lassign [$pin getAvgXY] found pin_x pin_y
  set best_buffer ""
  set best_dist   1e30
  foreach leaf [leaf_nets [$block findNet $net_name]] {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set dist [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$dist < $best_dist} {
      set best_dist   $dist
      set best_buffer [$driver getInst]
    }
  }
  set macro [$pin getInst]
  if {$best_buffer eq ""} {
    error "no leaf of $net_name for [$macro getName]"
  }
  set feed [[$best_buffer findITerm A] getNet]

  # The buffer goes just outside the macro edge that holds the pin.
  # Detailed placement moves it onto the nearest free site.
  set base   [string map {. _ \\ "" [ "" ] ""} [$macro getName]]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_$base]
  set net    [odb::dbNet_create $block clknet_sram_$base]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set box [$macro getBBox]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - 3000}]
  } else {
    set x [expr {[$box xMax] + 1000}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "%-28s fed from %-32s %6.1f um from its leaf buffer" \
    [$macro getName] [$feed getName] [expr {$best_dist / 1000.0}]]
}
global_connect

detailed_placement
grade_step after_tree
write_db $flow_dir/5_1_tree.odb

}

# ----------------------------------------------------------------------
# Propagated constraints
# ----------------------------------------------------------------------

# Port budgets and the registers' mean arrival follow the built tree, so
# the constraints are read again with propagated clocks.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement

report_clock_latency -digits 1 > $report_dir/cts_latency.rpt
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

if {$::env(CTS_STEP) eq "tree"} {
  exit
}

# ----------------------------------------------------------------------
# Repair at SS and FF
# ----------------------------------------------------------------------

# The scan enable is freed while repairing, so that the shift paths from
# each flip-flop to the next one's scan input get hold repair too.
unset_case_analysis [get_ports scan_en]
set_sram_hold_margin

set hold_margin 15

repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement

estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement

check_placement -verbose
global_connect
if {$mirror_cells} {
  write_db $flow_dir/5_3_repaired.odb
} else {
  write_db $flow_dir/5_cts.odb
}

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > $report_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > $report_dir/cts_hold.rpt
report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
