# ----------------------------------------------------------------------
# eco.tcl  Timing ECO on the routed database, fill and final database
# ----------------------------------------------------------------------

source flow/settings.tcl

set flow_dir   $::env(FLOW_DIR)
set report_dir $flow_dir/reports
file mkdir $report_dir

# The routed database, or the grade's database with mended clock leaves
set eco_input $::env(ECO_INPUT)
read_db $flow_dir/$eco_input.odb
read_libraries {ss ff}
set_dont_use $dont_use_cells
source $rc_script

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

source flow/reroute.tcl
reroute_layers

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Parasitics of the routed wires
# ----------------------------------------------------------------------

# ASAP7 has one set of extraction rules, so both corners read the same
# parasitics. Those of the routed database come from flow/extract.tcl,
# because extraction drops the router's patches, and the edited database
# is extracted here only after it has been written.
proc read_both {spef} {
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
}

proc extract_both {name} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  set spef $::flow_dir/$name.spef
  write_spef $spef
  read_both $spef
}

proc slack_summary {label} {
  set setup [sta::worst_slack_cmd max]
  set hold  [sta::worst_slack_cmd min]
  set tns   [sta::total_negative_slack_cmd max]
  puts [format "%-24s setup WNS %8.1f ps  TNS %9.1f ps  hold WNS %8.1f ps" $label \
    [sta::time_sta_ui $setup] [sta::time_sta_ui $tns] [sta::time_sta_ui $hold]]
  return [list $setup $hold]
}

read_both $flow_dir/$eco_input.spef

# The port budgets count from the register nearest the mean clock arrival,
# which the constraints choose when they are read. Read again on the
# routed parasitics, they choose it as sign-off does.
read_sdc $::env(FUNC_SDC)
set_case_analysis 0 [get_ports scan_en]
lassign [slack_summary "routed, func"] func_setup func_hold
unset_case_analysis [get_ports scan_en]
lassign [slack_summary "routed, scan_en free"] free_setup free_hold

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > $report_dir/eco_before_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > $report_dir/eco_before_hold.rpt

# ----------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------

# The pins of a net: each instance pin with its cell, place and
# orientation, and each block pin. A net whose list differs after the
# edits is routed again.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
      [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list [$bterm getName]]
  }
  return [lsort $pins]
}

proc signal_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

set hold_margin 5
set edited 0

# A cell's Vt flavours share one layout apart from the implant, so a swap
# leaves every wire as it is.
proc footprint {master_name} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master_name {} footprint
  return $footprint
}

# ECO_REPAIR selects the edits. At 0 the routed database is written as it
# is, with fill. At 1 setup is repaired by Vt swaps alone, which need no
# routing. At 2 sizing, pin swaps and hold buffers follow, and the changed
# nets are routed again, which costs as much as the detailed route itself
# (run E1).
set level $::env(ECO_REPAIR)

set swap_file $flow_dir/eco_swaps.txt

# The resizer removes the wires of every net on a cell that it swaps, so
# the swaps are chosen in a session of their own (ECO_STEP swaps) and set
# on a fresh copy of the routed database (ECO_STEP final), where a plain
# change of master keeps them.
if {$::env(ECO_STEP) eq "swaps"} {
  source flow/eco_pins.tcl
  foreach inst [$block getInsts] {
    set master([$inst getName]) [[$inst getMaster] getName]
  }
  set pins [pin_nets $block]
  set db [ord::get_db]

  # The global router follows every swap and stops with signal 11
  # outside its incremental mode.
  global_route -start_incremental

  # A change of master drops the parasitics of the cell's nets from the
  # timer, although the wires stay. The routed SPEF is read again after
  # each round of swaps.
  if {$level == 1 && $free_setup < 0} {

    # The last-gasp phase sizes cells and swaps pins even with a sequence
    # of Vt swaps alone, so it is left out.
    repair_timing -setup -repair_tns 100 -sequence vt_swap -skip_pin_swap -skip_last_gasp

    set swapped {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      set now [[$inst getMaster] getName]
      if {![info exists master($name)]} {
        error "ECO: $name is new, and a swap-only round adds no cell"
      }
      if {[footprint $now] ne [footprint $master($name)]} {
        error "ECO: $name went from $master($name) to $now, another layout"
      }
      if {$now ne $master($name)} {
        lappend swapped $inst
      }
    }
    check_pin_nets $block $pins
    read_both $flow_dir/$eco_input.spef

    # The swaps ignore hold, and a faster cell shortens every path through
    # it. A swapped cell whose output misses hold goes back to its old
    # flavour, until none is left.
    set reverted 0
    set pass 0
    set changed 1
    while {$changed && $pass < 5} {
      set changed 0
      incr pass
      foreach inst $swapped {
        set name [$inst getName]
        if {[[$inst getMaster] getName] eq $master($name)} {
          continue
        }
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set pin [get_pins $name/[[$iterm getMTerm] getName]]
            if {[get_property $pin slack_min] < $hold_margin} {
              $inst swapMaster [$db findMaster $master($name)]
              incr reverted
              set changed 1
              break
            }
          }
        }
      }
      read_both $flow_dir/$eco_input.spef
    }
    puts "ECO: [llength $swapped] Vt swaps for setup, $reverted of them undone for hold"
  }

  # ----------------------------------------------------------------------
  # Hold by slower flavours
  # ----------------------------------------------------------------------

  # Each endpoint under the hold target takes one cell of its data path a
  # step slower (SLVT to LVT, LVT to RVT), the one with the most setup
  # slack at its output, as long as that slack stays above the setup keep.
  # Sign-off read hold on run R4's input-port paths up to 6.2 ps worse
  # than this stage did, so the target is 10 ps.
  set hold_target 10
  set setup_keep  30
  set slower {SL L L R}
  set slowed 0
  set round 0
  while {$level == 1 && $round < 12} {
    incr round
    set ends [find_timing_paths -path_delay min -slack_max $hold_target -group_path_count 2000 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      break
    }
    # The data pins of each path are read before any slack query, which
    # would leave the found paths stale.
    set paths {}
    foreach path_end $ends {
      set start [get_property $path_end startpoint]
      set path_pins {}
      foreach pin [[$path_end path] pins] {
        lappend path_pins $pin
        if {$pin eq $start} {
          break
        }
      }
      lappend paths $path_pins
    }

    set taken {}
    foreach path_pins $paths {
      set best ""
      set best_slack $setup_keep
      foreach pin $path_pins {
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
          set inst [[sta::sta_to_db_pin $pin] getInst]
          set name [$inst getName]
          set now  [[$inst getMaster] getName]
          if {[regexp {^(.*)_ASAP7_75t_(SL|L)$} $now -> base flavour] && ![dict exists $taken $name]} {
            set setup_slack [get_property $pin slack_max]
            if {$setup_slack > $best_slack} {
              set best [list $inst ${base}_ASAP7_75t_[dict get $slower $flavour]]
              set best_slack $setup_slack
            }
          }
        }
      }
      if {$best ne ""} {
        lassign $best inst new_master
        dict set taken [$inst getName] [list $inst $new_master]
      }
    }

    # The cells are swapped once every path of the round has chosen, since
    # each swap makes the next slack query time the block again.
    dict for {name choice} $taken {
      lassign $choice inst new_master
      $inst swapMaster [$db findMaster $new_master]
    }
    read_both $flow_dir/$eco_input.spef
    incr slowed [dict size $taken]
    puts "ECO: hold round $round, [llength $ends] endpoints under $hold_target ps, [dict size $taken] cells slowed"
    if {[dict size $taken] == 0} {
      break
    }
  }

  # A speed grade may add steps of its own here (GRADE_ECO_SCRIPTS). They
  # run with this step's tables and procedures, and may change only the
  # masters of cells, which the swap file below records.
  if {[info exists ::env(GRADE_ECO_SCRIPTS)]} {
    foreach script $::env(GRADE_ECO_SCRIPTS) {
      source $script
    }
  }
  lassign [slack_summary "swaps chosen, scan_en free"] free_setup free_hold

  set swaps {}
  foreach inst [$block getInsts] {
    set now [[$inst getMaster] getName]
    if {$now ne $master([$inst getName])} {
      lappend swaps [list [$inst getName] $now]
    }
  }
  set stream [open $swap_file w]
  puts -nonewline $stream [join $swaps \n]
  close $stream
  puts "ECO: [llength $swaps] swaps written to $swap_file, $slowed of them slower for hold"
  exit
}

# Each line is a Tcl list, so that the escaped brackets of a flat
# instance name survive.
set stream [open $swap_file r]
set swaps [split [string trim [read $stream]] \n]
close $stream

if {[llength $swaps]} {
  set edited 1

  set routed {}
  foreach net [signal_nets] {
    if {[$net getWire] ne "NULL"} {
      lappend routed $net
    }
  }

  global_route -start_incremental
  set db [ord::get_db]
  foreach swap $swaps {
    lassign $swap name new_master
    set inst [$block findInst $name]
    if {[footprint [[$inst getMaster] getName]] ne [footprint $new_master]} {
      error "ECO: $name is [[$inst getMaster] getName], not a flavour of $new_master"
    }
    $inst swapMaster [$db findMaster $new_master]
  }

  set lost 0
  foreach net $routed {
    if {[$net getWire] eq "NULL"} {
      incr lost
    }
  }
  if {$lost} {
    error "ECO: $lost nets lost their wires in a swap-only round"
  }
  puts "ECO: [llength $swaps] Vt swaps set, no wire changed"
  read_both $flow_dir/$eco_input.spef
  lassign [slack_summary "swapped, scan_en free"] free_setup free_hold

} elseif {$level >= 2 && ($free_setup < 0 || $free_hold < 0)} {
  set edited 1

  foreach net [signal_nets] {
    set before([$net getName]) [net_signature $net]
  }
  foreach inst [$block getInsts] {
    set status([$inst getName]) [$inst getPlacementStatus]
    set master([$inst getName]) [[$inst getMaster] getName]
  }

  # Setup is repaired by sizing, Vt swap and pin swap alone. Buffer removal
  # crashes on extracted parasitics (signal 11 in stitchTrees), buffering
  # stops on a net whose global route misses pins (RSZ-0074), and cloning
  # would move logic across the routed block.
  global_route -start_incremental
  repair_timing -setup -repair_tns 100 -skip_buffer_removal -skip_buffering -skip_gate_cloning
  repair_timing -hold -hold_margin $hold_margin

  # Only new and resized cells move: every cell that was there before
  # and kept its master is locked while the edited ones are legalised.
  set old_cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists status($name)] && $master($name) eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend old_cells $inst
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst $old_cells {
    set name [$inst getName]
    $inst setPlacementStatus $status($name)
  }

  set rerouted 0
  foreach net [signal_nets] {
    set name [$net getName]
    if {![info exists before($name)] || $before($name) ne [net_signature $net]} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr rerouted
    }
  }
  puts "ECO: $rerouted nets to route again"

  global_route -end_incremental \
    -guide_file $flow_dir/route_eco.guide \
    -congestion_report_file $report_dir/congestion_eco.rpt

  reroute_detail eco

} else {
  puts "ECO: nothing edited (ECO_REPAIR $level)"
}

# ----------------------------------------------------------------------
# Fill and final database
# ----------------------------------------------------------------------

# Filler cells carry only the rails, so they go in after routing without
# touching a wire. Decaps are left out because their M1 shapes can meet
# routed pins.
set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLERxp5_ASAP7_75t_$flavour FILLER_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement -verbose

# The database and DEF are written before any extraction, which would
# drop the router's patches.
write_db  $flow_dir/6_final.odb
write_def $flow_dir/6_final.def
write_verilog $flow_dir/6_final.v

# ----------------------------------------------------------------------
# Reports after the ECO
# ----------------------------------------------------------------------

# Vt swaps leave the wires and so the routed parasitics as they were.
if {$edited && $level >= 2} {
  extract_both 6_3_eco_after
}
set_case_analysis 0 [get_ports scan_en]
slack_summary "final, func"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > $report_dir/final_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > $report_dir/final_hold.rpt
unset_case_analysis [get_ports scan_en]
slack_summary "final, scan_en free"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# ----------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------

exec klayout -zz -r flow/picture.py \
  -rd def_file=$flow_dir/6_final.def \
  -rd png_file=$flow_dir/route.png \
  -rd lef_files=[join [concat [list $tech_lef] $cell_lefs $macro_lefs]]
