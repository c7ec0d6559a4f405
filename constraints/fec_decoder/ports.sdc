# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every partition port is registered next to its pin. Of the period less the
# setup uncertainty, the source flop to its pin gets 200 ps, the route between
# the partitions 120 ps and the input pin to its flop 398.7 ps, which gives
# inputs 320 ps and outputs 518.7 ps outside at 740.7 ps. Shift scales them
# with its period.
set input_budget [expr {$clk_period * 320.0 / 740.7}]
set output_budget [expr {$clk_period * 518.7 / 740.7}]

# Soft values from the window
set read_ports [get_ports {sv_rd_valid* sv_rd_last* sv_rd_scale* sv_rd_data*}]
set_input_delay {*}$outside -max $input_budget $read_ports
set_input_delay {*}$outside -min 0 $read_ports

# Write-backs to the window
set write_ports [get_ports {sv_wb_valid* sv_wb_last* sv_wb_data*}]
set_output_delay {*}$outside -max $output_budget $write_ports
set_output_delay {*}$outside -min 0 $write_ports
set_input_delay {*}$outside -max $input_budget [get_ports sv_wb_ready*]
set_input_delay {*}$outside -min 0 [get_ports sv_wb_ready*]

# Reset from the top's registered stages
set_input_delay {*}$outside -max $input_budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan
set scan_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -max $input_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $output_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
