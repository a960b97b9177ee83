# ----------------------------------------------------------------------
# edits.tcl  Swap-only and damaged edits under the pin-net check
# ----------------------------------------------------------------------

source flow/settings.tcl
source flow/eco_pins.tcl

source tests/cases/eco_check/read_block.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set pins  [pin_nets $block]

# Vt swaps
foreach inst [$block getInsts] {
  regsub {_L$} [[$inst getMaster] getName] _SL flavour
  $inst swapMaster [$db findMaster $flavour]
}

# The damaged round moves input B of u_nor from net c to net a, as a
# resizer that strays from Vt swaps could leave it.
if {$::env(ECO_EDITS) eq "moved"} {
  set pin [[$block findInst u_nor] findITerm B]
  $pin disconnect
  $pin connect [$block findNet a]
}

check_pin_nets $block $pins

set swapped 0
foreach inst [$block getInsts] {
  if {[string match *_SL [[$inst getMaster] getName]]} {
    incr swapped
  }
}
if {$swapped != [dict size $pins]} {
  error "ECO: $swapped of [dict size $pins] cells took the SLVT master"
}
puts "ECO: $swapped cells swapped to SLVT, every pin on its net"
