# ----------------------------------------------------------------------
# check_views_sta.tcl  Netlist, parasitics and constraints read in sta
# ----------------------------------------------------------------------

# settings.tcl is written for OpenROAD. sta takes its thread count on the
# command line and names the message filter differently.
proc set_thread_count {count} {}
proc suppress_message {tool id} {
  suppress_msg $id
}
source flow/settings.tcl

set views_dir $::env(VIEWS_DIR)
set mode      $::env(CHECK_MODE)
set corner    $::env(CHECK_CORNER)
set failures  0

# Report lines go to the log and to the report file.
set report [open $::env(CHECK_REPORT) w]

proc say {line} {
  puts $line
  puts $::report $line
  flush $::report
}

proc item {name passed detail} {
  if {!$passed} {
    incr ::failures
  }
  say [format "%s  %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
}

# Warnings and errors of a command, as text
proc captured {command} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $command} result]
  set text [sta::redirect_string_end]
  if {$code} {
    append text "Error: [regsub {^Error: } $result {}]\n"
  }
  return $text
}

proc complaints {text} {
  return [regexp -all -inline -line {^(?:Warning|Error).*$} $text]
}

# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

# One corner a session, as the parent's sign-off reads them. With both
# corners loaded, the annotation report covers the first corner's file
# alone.
read_libraries $corner

set text [captured {
  read_verilog $views_dir/haast_lsu.v
  link_design -no_black_boxes haast_lsu
}]
set found [complaints $text]
set instances [llength [get_cells -quiet *]]
set linked [expr {[llength $found] == 0 && $instances > 0}]
item "link/$mode/$corner" $linked "$instances instances, [llength $found] complaints [lrange $found 0 2]"
if {!$linked} {
  say "$failures failed"
  exit 1
}

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

set text [captured {
  read_spef $views_dir/haast_lsu_$corner.spef
}]
set found [complaints $text]
set annotation [captured {
  report_parasitic_annotation -report_unannotated
}]
set counts [regexp -all -inline {Found (\d+) (?:partially )?unannotated drivers} $annotation]

# A driver whose net has no load needs no parasitics: the unread inputs.
set missing {}
set unloaded 0
foreach name [regexp -all -inline -line {^ \S+$} $annotation] {
  set name [string trim $name]
  set net [get_nets -quiet $name]
  if {[llength [get_ports -quiet $name]] == 0} {
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
  if {[llength $net] && [llength $loads] + [llength $ports] == 0} {
    incr unloaded
  } else {
    lappend missing $name
  }
}
set read [expr {[llength $counts] == 4 && [llength $missing] == 0 && [llength $found] == 0}]
item "parasitics/$mode/$corner" $read \
  "$unloaded drivers without load, [llength $found] complaints,\
  [llength $missing] loaded drivers not fully annotated [lrange $missing 0 2] [lrange $found 0 2]"

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# Every object that the constraints name must be found.
set text [captured {
  read_sdc $views_dir/haast_lsu_$mode.sdc
}]
set found [complaints $text]
set clocks [llength [all_clocks]]
item "constraints/$mode/$corner" [expr {[llength $found] == 0 && $clocks == 2}] \
  "$clocks clocks, [llength $found] complaints [lrange $found 0 2]"

# Slack and clock latency on the views, as information. The latency is
# that of the rising edge at the registers and SRAM clock pins.
foreach side {max min} {
  set slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
  say [format "      %-6s %-3s %s worst slack %s ps" $mode $corner [expr {$side eq "max" ? "setup" : "hold "}] $slack]
}

set clock ""
foreach line [split [captured {report_clock_latency -digits 1}] \n] {
  if {[regexp {^Clock (\S+)} $line -> name]} {
    set clock $name
  } elseif {$clock ne "" && [regexp {^\s*(\S+)\s+(\S+) latency$} $line -> low high]} {
    say [format "      %-6s %-3s %-4s latency %s to %s ps" $mode $corner $clock $low $high]
    set clock ""
  }
}

say "$failures failed"
exit [expr {$failures > 0}]
