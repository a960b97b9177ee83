# ----------------------------------------------------------------------
# eco_skew.tcl  Planned skew at the capture registers of the last misses
# ----------------------------------------------------------------------

# Sourced by flow/eco.tcl in its swaps step (ECO_STEP swaps), after the
# data paths' Vt swaps and the hold rounds, with that step's tables and
# procedures ($block, $db, $master, $level, $hold_target, read_both,
# slack_summary).
#
# The grade's last setup misses are on paths whose capture register sits
# on an ungated leaf that arrives earlier than the gated branch of the
# launch register, with every cell of the data path SLVT already (runs
# H2, H7 and H11). Each register that still misses setup here takes the
# clock buffer that drives its clock pin one flavour slower (SLVT to LVT,
# LVT to RVT). That delays the capture edge of every register on that
# leaf by a few picoseconds and, like every Vt swap, leaves each wire as
# it is. A swap stays only when the block's worst setup slack improves
# and its worst hold slack stays at or above the lower of its value
# before and the hold target; otherwise it is undone. Launch paths from
# the leaf's other registers are in the worst setup slack that is
# compared, and the clock checks of sign-off judge the new arrivals.

set skew_rounds 4
set skew_slower {SL L L R}

# Worst setup and hold slack of the block, in ps
proc skew_worst {} {
  return [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# The clock buffer that drives a register's clock pin, or "" where the
# driver is not a buffer of a slower flavour (a clock gate, a port).
proc skew_leaf {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        set leaf [$driver getInst]
        if {[regexp {^BUFx[0-9a-z]+_ASAP7_75t_(SL|L)$} [[$leaf getMaster] getName]]} {
          return $leaf
        }
        return ""
      }
    }
  }
  return ""
}

set skew_tried {}
set skew_kept 0
if {$level == 1} {
  for {set round 1} {$round <= $skew_rounds} {incr round} {
    set ends [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      break
    }
    # The capture registers are read before any swap, which would leave
    # the found paths stale.
    set leaves {}
    foreach path_end $ends {
      set pin [get_property $path_end endpoint]
      if {[get_property $pin is_port]} {
        continue
      }
      set leaf [skew_leaf [[sta::sta_to_db_pin $pin] getInst]]
      if {$leaf ne "" && [lsearch -exact $leaves $leaf] < 0 && [lsearch -exact $skew_tried [$leaf getName]] < 0} {
        lappend leaves $leaf
      }
    }
    if {[llength $leaves] == 0} {
      break
    }
    foreach leaf $leaves {
      lappend skew_tried [$leaf getName]
      set old_master [[$leaf getMaster] getName]
      regexp {^(.*)_ASAP7_75t_(SL|L)$} $old_master -> base flavour
      set new_master ${base}_ASAP7_75t_[dict get $skew_slower $flavour]
      lassign [skew_worst] setup_before hold_before
      $leaf swapMaster [$db findMaster $new_master]
      read_both $flow_dir/$eco_input.spef
      lassign [skew_worst] setup_after hold_after
      set hold_floor [expr {min($hold_before, $hold_target)}]
      if {$setup_after > $setup_before && $hold_after >= $hold_floor} {
        incr skew_kept
        set verdict kept
      } else {
        $leaf swapMaster [$db findMaster $old_master]
        read_both $flow_dir/$eco_input.spef
        set verdict undone
      }
      puts [format "ECO: skew round %d, %s %s to %s: setup %.1f to %.1f ps, hold %.1f to %.1f ps, %s" \
        $round [$leaf getName] $old_master $new_master \
        $setup_before $setup_after $hold_before $hold_after $verdict]
    }
  }
}
puts "ECO: [llength $skew_tried] clock buffers tried for planned skew, $skew_kept kept"
