# Crossings between the core and sensor clocks. Each one passes a two-stage
# synchronizer or is data held steady under a synchronized toggle, so only
# its wire and cell delay matters. It is bounded to one core period, and hold
# is not checked because the capture time is free.
set crossing_bound $clk_period

# Core to sensor domain: request toggle and the enable and select it carries
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks sensor_clk]
# Core to sensor domain: capture time is free, so no hold check
set_false_path -hold -from [get_clocks clk] -to [get_clocks sensor_clk]
# Sensor to core domain: reading toggle, the 12 qualified bits and the acknowledge
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks sensor_clk] -to [get_clocks clk]
# Sensor to core domain: capture time is free, so no hold check
set_false_path -hold -from [get_clocks sensor_clk] -to [get_clocks clk]

# The pin resets assert asynchronously and are released by reset_sync in
# each domain, so the path from the pin is bounded like a crossing
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n sensor_rst_n}]
# Reset release is synchronized, so the pin has no hold or removal check
set_false_path -hold -from [get_ports {rst_n sensor_rst_n}]
