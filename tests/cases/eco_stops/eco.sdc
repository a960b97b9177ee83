# Clock of the small netlist for the ECO script's stop cases
create_clock -name clk -period 1.176 [get_ports clk]
