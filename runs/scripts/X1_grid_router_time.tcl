# ----------------------------------------------------------------------
# X1_grid_router_time.tcl  Router speed against supply grid variant
# ----------------------------------------------------------------------

# Run from the project's root with VARIANT, THREADS, FLOW_HOME, DONT_USE
# and FUNC_SDC set. Reads the global-routed database of run G2, replaces
# its grid for variants v1 to v3, and runs one detailed iteration.

source flow/settings.tcl
read_db build/flow2/6_1_global.odb
set variant $::env(VARIANT)

# Rails only (v1), the platform's M5 and M6 straps with the mesh (v2), or
# the built grid with M7 pairs every 10.8 um (v3)
if {$variant ne "v0"} {
  pdngen -ripup
  set_voltage_domain -name Core -power VDD -ground VSS
  define_pdn_grid -name core -voltage_domains Core
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  add_pdn_connect -grid core -layers {M1 M2}
  if {$variant eq "v3"} {
    add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 5.112 -pitch 10.8 -offset 2.7
    add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.5
    add_pdn_stripe -grid core -layer M9 -width 4.0 -spacing 1.0 -pitch 10.0 -offset 1.5
    add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.078 0.078}
    add_pdn_connect -grid core -layers {M7 M8}
    add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}
    define_pdn_grid -name macros -macro -voltage_domains Core \
      -cells {fakeram_256x64 fakeram7_128x64} -orient {R0 MY} -grid_over_boundary
    add_pdn_connect -grid macros -layers {M4 M7} -cut_pitch {0.078 0.078}
  }
  if {$variant eq "v2"} {
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
    add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 5.112 -pitch 10.8 -offset 2.7
    add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.5
    add_pdn_stripe -grid core -layer M9 -width 4.0 -spacing 1.0 -pitch 10.0 -offset 1.5
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}
    add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
    add_pdn_connect -grid core -layers {M7 M8}
    add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}
  }
  pdngen
}

read_guides build/flow2/route.guide
set_thread_count $::env(THREADS)
detailed_route -droute_end_iter 1 -verbose 1
