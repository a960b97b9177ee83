# ----------------------------------------------------------------------
# markers.tcl  The ECO's reader of detailed-route reports on three cases
# ----------------------------------------------------------------------

set case_dir [file dirname [info script]]
source $case_dir/take_procs.tcl

if {[llength [take_procs read_markers]]} {
  puts "FAIL  no read_markers in the ECO script"
  exit 1
}

set failed 0

# Two markers, with their nets and cells
set markers [read_markers $case_dir/two_markers.rpt]
set expected {{{Metal Spacing} {{gen_pipe\[1\].u_pipe.tag_field\[0\]}} u_tag_p1_h1.u_macro} {Short {_06220_ _07001_} eco_76160}}
if {$markers eq $expected} {
  puts "PASS  two markers read"
} else {
  puts "FAIL  two markers read as: $markers"
  incr failed
}

# A line of no known kind, and a missing report, must stop the reader
foreach case {unknown_line.rpt missing.rpt} {
  if {[catch {read_markers $case_dir/$case} message]} {
    puts "PASS  $case refused: $message"
  } else {
    puts "FAIL  $case was read"
    incr failed
  }
}
exit [expr {$failed > 0}]
