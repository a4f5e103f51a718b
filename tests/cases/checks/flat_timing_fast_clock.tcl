# Bad input for the flat timing check: a core clock of 600 ps, which no path of the design meets
create_clock -name clk -period 600 [get_ports clk]
set_propagated_clock [get_clocks clk]
