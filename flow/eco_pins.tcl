# ----------------------------------------------------------------------
# eco_pins.tcl  Pin-to-net check for swap-only ECO rounds
# ----------------------------------------------------------------------

proc connections {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return $pins
}

# Snapshot of every instance
proc pin_nets {block} {
  set pins [dict create]
  foreach inst [$block getInsts] {
    dict set pins [$inst getName] [connections $inst]
  }
  return $pins
}

# Instances added since the snapshot are left to the caller.
proc check_pin_nets {block before} {
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [connections $inst] ne [dict get $before $name]} {
      lappend moved $name
    }
  }
  if {[llength $moved]} {
    error "ECO: the pins of [llength $moved] cells changed nets: [lrange $moved 0 19]"
  }
}
