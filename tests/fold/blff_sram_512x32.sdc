# SRAM wrapper alone, for its equivalence with an earlier release
create_clock -name clk_core -period 13.333 [get_ports clk]
