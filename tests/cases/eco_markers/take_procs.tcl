# ----------------------------------------------------------------------
# take_procs.tcl  ECO script procedures and a result check for tests
# ----------------------------------------------------------------------

# eco/apply.tcl runs a stage as soon as it is sourced, so its top-level
# commands are read one by one and only the named procedures are defined.
# ECO_SCRIPT points the tests at another copy of the script. Returns the
# names that the script does not define.
proc take_procs {names} {
  set script eco/apply.tcl
  if {[info exists ::env(ECO_SCRIPT)]} {
    set script $::env(ECO_SCRIPT)
  }
  set stream [open $script r]
  set text [read $stream]
  close $stream

  set missing $names
  set command ""
  foreach line [split $text \n] {
    append command $line \n
    if {![info complete $command]} {
      continue
    }
    if {[regexp {^\s*proc\s+(\S+)\s} $command - name] && $name in $names} {
      uplevel #0 $command
      set missing [lsearch -all -inline -exact -not $missing $name]
    }
    set command ""
  }
  return $missing
}

# One PASS or FAIL line; a FAIL counts in ::failed
proc check {label value expected} {
  if {$value eq $expected} {
    puts "PASS  $label: $value"
  } else {
    puts "FAIL  $label: $value, expected $expected"
    incr ::failed
  }
}
