# ----------------------------------------------------------------------
# G7_correlation_dump.tcl  Setup paths and net parasitics of one view
# ----------------------------------------------------------------------

# Run from the project's root with SIDE (global or routed), FLOW_DIR,
# OUT_DIR, THREADS, FLOW_HOME, DONT_USE and FUNC_SDC set. The routed side
# picks the worst 100 setup endpoints. The global side times the same pin
# sequences, read from PATHS (the routed side's paths.tcl). LAYER_RC may
# name a file of set_layer_rc lines read after the platform's.

source flow/settings.tcl

set side     $::env(SIDE)
set flow_dir $::env(FLOW_DIR)
set out_dir  $::env(OUT_DIR)
file mkdir $out_dir

if {$side eq "global"} {
  read_db $flow_dir/6_1_global.odb
} elseif {$side eq "routed"} {
  read_db $flow_dir/6_2_routed.odb
} else {
  error "SIDE must be global or routed, not $side"
}
read_libraries {ss}
source $rc_script
if {[info exists ::env(LAYER_RC)] && $::env(LAYER_RC) ne ""} {
  source $::env(LAYER_RC)
}

set ::clock_tree_built 1
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

# The routed side reads the SPEF of flow/extract.tcl, as the ECO stage
# does, and the global side writes its estimate out for the join.
if {$side eq "global"} {
  if {![grt::have_routes]} {
    error "$flow_dir/6_1_global.odb holds no global route"
  }
  estimate_parasitics -global_routing -spef_file $out_dir/parasitics.spef
} else {
  if {![file exists $flow_dir/6_2_routed.spef]} {
    error "$flow_dir/6_2_routed.spef is missing, run flow/extract.tcl first"
  }
  read_spef $flow_dir/6_2_routed.spef
}

read_sdc $::env(FUNC_SDC)
set_case_analysis 0 [get_ports scan_en]

set summary [open $out_dir/summary.txt w]
puts $summary [format "side       %s" $side]
puts $summary [format "wns        %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "tns        %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
report_wns -digits 3
report_tns -digits 3

# ----------------------------------------------------------------------
# Path selection
# ----------------------------------------------------------------------

# A path is kept as its data pins with their edges, so that the other
# view can be asked for exactly the same arcs and transitions.
proc path_pins {path_end} {
  set pins {}
  foreach point [get_property $path_end points] {
    lappend pins [list [get_full_name [$point pin]] [$point edge]]
  }
  return $pins
}

proc pin_object {name} {
  if {[llength [get_ports -quiet $name]]} {
    return [get_ports $name]
  }
  return [get_pins $name]
}

proc path_arguments {pins} {
  set arguments {}
  set last [expr {[llength $pins] - 1}]
  set index 0
  foreach pin $pins {
    lassign $pin name edge
    set direction [expr {$edge eq "^" ? "rise" : "fall"}]
    set object [pin_object $name]
    if {$index == $last} {
      lappend arguments -${direction}_to $object
    } else {
      lappend arguments -${direction}_through $object
    }
    incr index
  }
  return $arguments
}

# Paths go out as JSON with their clock paths, nets, slews and loads, and
# their edges and times go to a list of their own.
set report_options {-format json -fields {slew cap input_pins fanout net} -digits 3}
sta::parse_report_path_options report_checks report_options full 0

set json_file $out_dir/paths.json
set edges [open $out_dir/edges.txt w]
file delete $json_file

# Times go out in seconds at full precision, because the JSON report
# rounds them to four digits.
proc write_path {path_end index} {
  set times {}
  foreach method {slack data_arrival_time data_required_time margin source_clk_latency target_clk_delay} {
    lappend times [$path_end $method]
  }
  set points {}
  foreach point [get_property $path_end points] {
    lappend points "[get_full_name [$point pin]] [$point edge] [$point arrival]"
  }
  puts $::edges "$index [join $times { }] | [join $points { | }]"
  sta::redirect_file_append_begin $::json_file
  sta::report_path_ends [list $path_end]
  sta::redirect_file_end
}

# The clock crossing warning comes once for every filtered search.
suppress_message STA 1010

if {$side eq "routed"} {
  set ends [lrange [find_timing_paths -path_delay max -group_path_count 100 \
    -endpoint_path_count 1 -sort_by_slack] 0 99]
  set paths {}
  set index 0
  foreach path_end $ends {
    lappend paths [path_pins $path_end]
    write_path $path_end $index
    incr index
  }
  set stream [open $out_dir/paths.tcl w]
  puts $stream [list set paths $paths]
  close $stream
  set missing 0
} else {

  # Each pin of a routed path is named with its edge, so that the search
  # finds the same arcs and transitions, whatever the worst path through
  # the endpoint is on this view.
  source $::env(PATHS)
  set stream [open $out_dir/endpoint_slacks.txt w]
  foreach pins $paths {
    set name [lindex $pins end 0]
    puts $stream [list $name [get_property [pin_object $name] slack_max]]
  }
  close $stream
  set missing 0
  set index 0
  foreach pins $paths {
    set found [find_timing_paths -path_delay max {*}[path_arguments $pins]]
    if {[llength $found] == 0} {
      puts $edges "$index missing"
      incr missing
    } else {
      write_path [lindex $found 0] $index
    }
    incr index
  }
}
close $edges
puts $summary [format "paths      %d" [llength $paths]]
puts $summary [format "missing    %d" $missing]

# ----------------------------------------------------------------------
# Wire capacitance on the paths
# ----------------------------------------------------------------------

# The timer's own figure, beside the SPEF that the join reads, shows
# whether the written estimate is the one that was timed.
set path_nets {}
foreach pins $paths {
  foreach pin $pins {
    set net [get_nets -quiet -of_objects [pin_object [lindex $pin 0]]]
    if {[llength $net]} {
      dict set path_nets [get_full_name $net] 1
    }
  }
}
set stream [open $out_dir/wire_caps.txt w]
foreach name [dict keys $path_nets] {
  sta::redirect_string_begin
  report_net -digits 5 $name
  set text [sta::redirect_string_end]
  if {![regexp {Wire capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
    error "no wire capacitance for $name"
  }
  if {$high eq ""} {
    set high $low
  }
  puts $stream [list $name $high]
}
close $stream

# ----------------------------------------------------------------------
# Wire lengths
# ----------------------------------------------------------------------

# Every signal net is listed, so that the join can fit capacitance and
# resistance per layer over the whole block and not the paths alone.
set length_flag [expr {$side eq "global" ? "-global_route" : "-detailed_route"}]
set nets {}
foreach net [get_nets *] {
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net getSigType] ni {POWER GROUND} && ![$db_net isSpecial]} {
    lappend nets $net
  }
}
sta::redirect_file_begin $out_dir/lengths.log
report_wire_length -net $nets $length_flag -verbose -file $out_dir/lengths.csv
sta::redirect_file_end
puts $summary [format "nets       %d" [llength $nets]]

# The estimate is written by estimate_parasitics above. The routed side
# points the join at the extracted SPEF.
if {$side eq "routed"} {
  puts $summary "spef       $flow_dir/6_2_routed.spef"
} else {
  puts $summary "spef       $out_dir/parasitics.spef"
}
close $summary
