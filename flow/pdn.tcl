# ----------------------------------------------------------------------
# pdn.tcl  Rails, straps and M8/M9 supply mesh
# ----------------------------------------------------------------------

source flow/settings.tcl

set flow_dir $::env(FLOW_DIR)
read_db $flow_dir/2_floorplan.odb

# ----------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name Core -power VDD -ground VSS

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains Core -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# M7 takes the rails and the macro pins up to the mesh. Each strap drops
# a via stack onto every rail it crosses, and those stacks block M3 to M6
# where the router needs them most (runs X1 and X2). A pair of 0.288 um
# straps every 10.8 um read 2.65 % of static drop, against 1.43 % at
# 5.4 um, within the 3 % limit.
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 5.112 -pitch 10.8 -offset 2.7

# The mesh is sized for a 3% static drop over the bank rows (about
# 5 W/mm2) with the supply fed at points 50 um apart. M8 straps are 2 um,
# its maximum width, and a pair repeats every 6 um so that wide straps keep
# their 1 um spacing. M9 has no width limit and takes 4 um straps every
# 10 um, which cut the estimated drop by a further fifth.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.5
add_pdn_stripe -grid core -layer M9 -width 4.0 -spacing 1.0 -pitch 10.0 -offset 1.5

# Cut pitches of 78 nm on V6 and 114 nm on V8 keep pdngen's via arrays
# within the deck's cut spacing, which OpenROAD does not check.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------

# The SRAM supply pins are M4 stripes across each macro. The core's M7
# straps pass over the macros and reach them by stacked vias.
define_pdn_grid -name macros -macro -voltage_domains Core \
  -cells {fakeram_256x64 fakeram7_128x64} -orient {R0 MY} -grid_over_boundary
add_pdn_connect -grid macros -layers {M4 M7} -cut_pitch {0.078 0.078}

pdngen

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $flow_dir/3_pdn.odb
