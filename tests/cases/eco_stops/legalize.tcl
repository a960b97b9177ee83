# ----------------------------------------------------------------------
# legalize.tcl  The ECO's legalisation of new cells and stripe blockages
# ----------------------------------------------------------------------

source flow/settings.tcl
source tests/cases/eco_markers/take_procs.tcl

set missing [take_procs {legalize_new stripe_blockages}]
if {[llength $missing]} {
  puts "FAIL  no [join $missing { or }] in the ECO script"
  exit 1
}

read_db $::env(FLOW_DIR)/6_final.odb
read_libraries ss

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set failed 0

proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  }
  return $state
}

proc strap_span {net_name} {
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
        return [list [$box xMin] [$box xMax]]
      }
    }
  }
  error "no M7 strap of $net_name"
}

# A new buffer is dropped on the VSS strap, which the legalisation must
# clear.
proc add_buffer {name} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
  $inst setLocation [lindex [strap_span VSS] 0] [[$block getCoreArea] yMin]
  $inst setPlacementStatus PLACED
  return $inst
}

# ----------------------------------------------------------------------
# Good legalisation
# ----------------------------------------------------------------------

set before [cell_state]
set masters [dict map {name entry} $before {lindex $entry 0}]
set buffer [add_buffer eco_new_1]
if {![catch {legalize_new $masters 2} message]} {
  set message none
}
check "good legalisation, stop" $message none

set after [cell_state]
set moved {}
dict for {name entry} $before {
  if {[dict get $after $name] ne $entry} {
    lappend moved $name
  }
}
check "good legalisation, locked cells moved or left locked" [llength $moved] 0
check "good legalisation, blockages left" [llength [$block getBlockages]] 0
set legal [expr {![catch {check_placement} message]}]
check "good legalisation, legal placement" $legal 1

# The strap and its margin of 0.1 um on either side must stay clear of
# the new cell.
set margin [expr {round(0.1 * $micron)}]
lassign [strap_span VSS] strap_left strap_right
set box [$buffer getBBox]
check "good legalisation, new cell clear of the VSS strap" \
  [expr {[$box xMax] <= $strap_left - $margin || [$box xMin] >= $strap_right + $margin}] 1

# ----------------------------------------------------------------------
# Locked cell moved
# ----------------------------------------------------------------------

# After the tool's placement the wrapper moves the locked u_reg by one
# site, as a placer that ignored the lock would. OpenDB refuses to move a
# LOCKED cell, so the lock is lifted for the move and set again.
rename detailed_placement tool_detailed_placement
proc detailed_placement {args} {
  tool_detailed_placement {*}$args
  set block [ord::get_db_block]
  set inst [$block findInst u_reg]
  set status [$inst getPlacementStatus]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $site_width}] $y
  $inst setPlacementStatus $status
}

set masters [dict map {name entry} [cell_state] {lindex $entry 0}]
add_buffer eco_new_2
if {![catch {legalize_new $masters 2} message]} {
  set message none
}
check "locked cell moved, stop" $message "ECO: 1 locked cells moved in legalisation"

# ----------------------------------------------------------------------
# Supply stripes missing
# ----------------------------------------------------------------------

# The M7 straps of both supplies go first, and then the VDD net itself.
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
        odb::dbSBox_destroy $box
      }
    }
  }
}
if {![catch {stripe_blockages} message]} {
  set message none
}
check "no M7 straps, stop" $message "ECO: no M7 supply stripes found"

odb::dbNet_destroy [$block findNet VDD]
if {![catch {stripe_blockages} message]} {
  set message none
}
check "no VDD net, stop" $message "ECO: no supply net VDD"

exit [expr {$failed > 0}]
