# Core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Sensor clock, asynchronous to the core clock (see crossings.sdc)
create_clock -name sensor_clk -period $sensor_period [get_ports sensor_clk]
set_clock_uncertainty -setup 22 [get_clocks sensor_clk]
set_clock_uncertainty -hold 8 [get_clocks sensor_clk]

source [file join [file dirname [info script]] .. derates.sdc]

# The sensor's views repeat its datasheet figures at every corner, so its arcs
# get the 10% of a typical-only view
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */thermal_sensor]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */thermal_sensor]
