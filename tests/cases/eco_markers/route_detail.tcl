# ----------------------------------------------------------------------
# route_detail.tcl  The ECO's detailed route rounds on a stand-in router
# ----------------------------------------------------------------------

# Usage: tclsh route_detail.tcl OUT_DIR
set case_dir [file dirname [info script]]
source $case_dir/take_procs.tcl

set missing [take_procs {route_detail read_markers}]
if {[llength $missing]} {
  puts "FAIL  no [join $missing { or }] in the ECO script"
  exit 1
}

if {$argc != 1} {
  puts "FAIL  usage: tclsh route_detail.tcl OUT_DIR"
  exit 1
}
set out [lindex $argv 0]
file delete -force $out
file mkdir $out
set flow_dir   $out
set report_dir $out

# ----------------------------------------------------------------------
# Stand-in router
# ----------------------------------------------------------------------

# The router leaves the Nth count of MARKER_COUNTS in round N, and the last
# count in every later round. Like the real router, it writes an empty
# report when no marker is left.
proc detailed_route {args} {
  lappend ::passes [dict get $args -droute_end_iter]
  set round [expr {min([llength $::passes], [llength $::marker_counts]) - 1}]
  set stream [open [dict get $args -output_drc] w]
  for {set i 0} {$i < [lindex $::marker_counts $round]} {incr i} {
    puts $stream "violation type: Short"
    puts $stream "\tsrcs: net:eco_n$i net:nand_y inst:eco_$i"
    puts $stream "\tbbox = (1.0000, 1.0000) - (2.0000, 2.0000) on Layer M3"
  }
  close $stream
}

proc route_global {name} {
  lappend ::global_routes $name
}

proc mend_markers {markers list_file} {
  lappend ::mended [llength $markers]
  return [expr {2 * [llength $markers]}]
}

# ----------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------

set failed 0

# NAME COUNTS MESSAGE PASSES GLOBAL_ROUTES MENDED
foreach {name counts expected_message expected_passes expected_routes expected_mended} {
  always {1}
    "ECO: 1 markers left after detailed route always"
    {40 20 20 20} {always_mend_1 always_mend_2 always_mend_3} {1 1 1}
  once {1 0}
    none
    {40 20} {once_mend_1} {1}
} {
  set marker_counts $counts
  set passes {}
  set global_routes {}
  set mended {}
  if {![catch {route_detail $name} message]} {
    set message none
  }
  check "$name, stop" $message $expected_message
  check "$name, passes of each round" $passes $expected_passes
  check "$name, mending global routes" $global_routes $expected_routes
  check "$name, markers mended in each round" $mended $expected_mended
}

exit [expr {$failed > 0}]
