# ----------------------------------------------------------------------
# read_block.tcl  The small netlist of the ECO tests, linked at SS
# ----------------------------------------------------------------------

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_libraries ss
read_verilog tests/cases/eco_check/block.v
link_design eco_block
