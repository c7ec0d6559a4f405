# Core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

source [file join [file dirname [info script]] .. derates.sdc]
source [file join [file dirname [info script]] .. sram_derates.sdc]
