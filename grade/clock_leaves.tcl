# ----------------------------------------------------------------------
# clock_leaves.tcl  Clock-pin slew of the routed tree's leaves
# ----------------------------------------------------------------------

# A stage of the grade between the detailed route and the ECO, on the
# routed database and its extracted parasitics. Sign-off limits the slew
# at each register clock pin to 60 ps at TT. The clock-tree step moves
# flip-flops between leaves on the placement estimate
# (grade/clock_balance.tcl), and one leaf of run R20 took six of them,
# 50 to 59 um from its buffer, whose routed clock pins then read 59.0 to
# 63.4 ps at TT. This flow's extraction read the same 63.37 ps there as
# sign-off did.
#
# Each flip-flop whose clock pin is over slew_target at TT moves to
# another leaf of its branch, and the nets that lost or gained a pin are
# routed again (global route in its incremental mode, then the detailed
# route). The rerouted database is extracted and timed at TT, and the
# stage fails if a clock pin is still over the sign-off limit. With no
# pin over the target the routed database is written as it is.

source flow/settings.tcl

set flow_dir   $::env(FLOW_DIR)
set report_dir $flow_dir/reports
file mkdir $report_dir

# ----------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------

# The target leaves 5 ps of the limit for the wires that the reroute
# moves. A leaf takes a flip-flop only while its slowest clock pin is
# under leaf_slew at TT, it holds fewer than leaf_sinks flip-flops, it
# has taken fewer than leaf_takes here, and its buffer stands within
# flop_reach of the flip-flop. Its mean arrival at SS must lie within
# window of the mean arrival of every flip-flop of clk: that is the
# balance's window for port registers, the narrower of its two, and
# sign-off holds port registers within 55.6 ps of the mean.
set slew_limit  60
set slew_target 55
set leaf_slew   45
set leaf_sinks  24
set leaf_takes  3
set flop_reach  35
set window      25

# ----------------------------------------------------------------------
# Timing of the routed database
# ----------------------------------------------------------------------

read_db $flow_dir/6_2_routed.odb
read_libraries {ss tt ff}
set_dont_use $dont_use_cells
source $rc_script

# ASAP7 has one set of extraction rules, so every corner reads the same
# parasitics.
proc read_all {spef} {
  foreach corner {ss tt ff} {
    read_spef -corner $corner $spef
  }
}
read_all $flow_dir/6_2_routed.spef

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

source flow/reroute.tcl
reroute_layers

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# clock_slew is also in eco/apply.tcl, and branch_root and distance in
# grade/clock_balance.tcl. A file shared with them would change the
# inputs of release 1.1's ECO and of the grade's clock-tree stage, and
# rerun both.

# Clock-pin slew at TT, rise and fall, as sign-off measures it
proc clock_slew {pin} {
  set worst 0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set slew [$vertex slew_scenes_string $edge [sta::find_scenes tt] max 0 4]
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}

# The slowest register clock pin at TT and its slew
proc slowest_clock_pin {} {
  set worst 0.0
  set worst_pin ""
  foreach pin [all_registers -clock_pins] {
    set slew [clock_slew $pin]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  return [list $worst $worst_pin]
}

proc flop_pin {inst} {
  get_pins [$inst getName]/CLK
}

proc is_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

# The clock gate or port that heads the branch of a clock net
proc branch_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return port
    }
    set inst [$driver getInst]
    if {![string match BUFx* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc distance {x0 y0 x1 y1} {
  expr {(abs($x0 - $x1) + abs($y0 - $y1)) / double($::dbu)}
}

# Mean late arrival at SS over every flip-flop of clk
set total 0.0
set count 0
foreach inst [$block getInsts] {
  if {[is_flop $inst]} {
    set pin [flop_pin $inst]
    if {[get_name [get_property $pin clocks]] eq "clk"} {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
}
set mean [expr {$total / $count}]

# The leaves: clock nets that a tree buffer drives and that clock only
# flip-flops, with their branch, buffer place, flip-flop count, mean
# arrival at SS and slowest clock pin at TT. Every slow clock pin is
# collected on the way.
set leaves {}
set slow {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUFx* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set flops {}
  set other 0
  foreach sink [$net getITerms] {
    if {[$sink isInputSignal]} {
      if {[is_flop [$sink getInst]]} {
        lappend flops [$sink getInst]
      } else {
        incr other
      }
    }
  }
  if {[llength $flops] == 0 || $other} {
    continue
  }
  set time 0.0
  set worst 0.0
  foreach inst $flops {
    set pin  [flop_pin $inst]
    set slew [clock_slew $pin]
    set time [expr {$time + [get_property $pin arrival_max_rise]}]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $slew_target} {
      lappend slow [list [$inst getName] $slew]
    }
  }
  lassign [[$driver getInst] getLocation] x y
  dict set leaves [$net getName] [dict create \
    root  [branch_root $net] \
    x     $x \
    y     $y \
    sinks [llength $flops] \
    time  [expr {$time / [llength $flops]}] \
    slew  $worst \
    taken 0]
}

lassign [slowest_clock_pin] worst_before

set report [open $report_dir/clock_leaves.txt w]
puts $report [format "# Clock-pin slew at TT on the routed database: worst %.2f ps, %d flip-flops over %.0f ps" \
  $worst_before [llength $slow] $slew_target]
puts $report [format "# Mean arrival of clk at SS %.1f ps; moves keep a leaf within %.0f ps of it" $mean $window]
puts $report [format "%-60s %7s %8s  %s" "flip-flop" "slew" "arrival" "leaf before -> after (arrival, reach)"]

# ----------------------------------------------------------------------
# Moves
# ----------------------------------------------------------------------

# Flip-flops are taken in name order. Each goes to the leaf of its
# branch that keeps its arrival nearest to what it was, counting each
# micron from the leaf's buffer as a picosecond.
set moves {}
set changed {}
foreach entry [lsort -index 0 $slow] {
  lassign $entry name slew
  set inst    [$block findInst $name]
  set pin     [$inst findITerm CLK]
  set current [[$pin getNet] getName]
  set root    [dict get $leaves $current root]
  set arrival [get_property [flop_pin $inst] arrival_max_rise]
  lassign [$inst getLocation] x y

  set best ""
  set best_cost 1e30
  dict for {leaf_name leaf} $leaves {
    if {$leaf_name eq $current || [dict get $leaf root] ne $root} {
      continue
    }
    if {[dict get $leaf slew] >= $leaf_slew || [dict get $leaf sinks] >= $leaf_sinks
        || [dict get $leaf taken] >= $leaf_takes} {
      continue
    }
    set reach [distance $x $y [dict get $leaf x] [dict get $leaf y]]
    if {$reach > $flop_reach || abs([dict get $leaf time] - $mean) > $window} {
      continue
    }
    set cost [expr {abs([dict get $leaf time] - $arrival) + $reach}]
    if {$cost < $best_cost} {
      set best $leaf_name
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    puts $report [format "%-60s %7.2f %8.1f  %s" $name $slew $arrival "$current, no leaf in reach"]
    continue
  }
  dict set leaves $best sinks [expr {[dict get $leaves $best sinks] + 1}]
  dict set leaves $best taken [expr {[dict get $leaves $best taken] + 1}]
  lappend moves [list $inst $best]
  dict set changed $current 1
  dict set changed $best 1
  set reach [distance $x $y [dict get $leaves $best x] [dict get $leaves $best y]]
  puts $report [format "%-60s %7.2f %8.1f  %s -> %s (%.1f ps, %.1f um)" $name $slew $arrival \
    $current $best [dict get $leaves $best time] $reach]
}

# The summary ends the report, and the stage stops if a clock pin is
# still over the limit.
proc finish {summary slew when} {
  puts $::report "# $summary"
  close $::report
  puts $summary
  if {$slew > $::slew_limit} {
    error [format "clock leaves: clock-pin slew %.2f ps at TT is over the %.0f ps limit %s" \
      $slew $::slew_limit $when]
  }
}

# With no move the routed database is kept.
if {[llength $moves] == 0} {
  finish [format "clock leaves: no flip-flop moved; worst clock-pin slew at TT %.2f ps" $worst_before] \
    $worst_before "with no leaf in reach"
  file copy -force $flow_dir/6_2_routed.odb $flow_dir/6_2_leaves.odb
  exit
}

# ----------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------

global_route -start_incremental
foreach move $moves {
  lassign $move inst leaf_name
  set pin [$inst findITerm CLK]
  $pin disconnect
  $pin connect [$block findNet $leaf_name]
}
foreach net_name [lsort [dict keys $changed]] {
  set wire [[$block findNet $net_name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental \
  -guide_file $flow_dir/route_leaves.guide \
  -congestion_report_file $report_dir/congestion_leaves.rpt

reroute_detail leaves

# The database is written under a working name before extraction, which
# drops the router's patches, and takes the stage's name only once the
# slew has been timed.
write_db $flow_dir/6_2_leaves_work.odb

# ----------------------------------------------------------------------
# Slew after the reroute
# ----------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/6_2_leaves_work.spef
read_all $flow_dir/6_2_leaves_work.spef

puts $report [format "# After the reroute: clock-pin slew at TT on the %d changed nets" [dict size $changed]]
foreach net_name [lsort [dict keys $changed]] {
  set worst 0.0
  set sinks 0
  foreach sink [[$block findNet $net_name] getITerms] {
    if {[$sink isInputSignal] && [is_flop [$sink getInst]]} {
      set worst [expr {max($worst, [clock_slew [flop_pin [$sink getInst]]])}]
      incr sinks
    }
  }
  puts $report [format "%-60s %7.2f  %d flip-flops" $net_name $worst $sinks]
}
lassign [slowest_clock_pin] worst_after worst_pin
finish [format "clock leaves: %d flip-flops moved, %d nets routed again; worst clock-pin slew at TT %.2f ps before, %.2f ps after (%s)" \
  [llength $moves] [dict size $changed] $worst_before $worst_after $worst_pin] \
  $worst_after "after the reroute"
file rename -force $flow_dir/6_2_leaves_work.odb $flow_dir/6_2_leaves.odb
file delete $flow_dir/6_2_leaves_work.spef
