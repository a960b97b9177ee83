# ----------------------------------------------------------------------
# edits.tcl  Swap-only and damaged edits under the pin-net check
# ----------------------------------------------------------------------

source flow/settings.tcl
source flow/eco_pins.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_libraries ss
read_verilog tests/cases/eco_check/block.v
link_design eco_block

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
