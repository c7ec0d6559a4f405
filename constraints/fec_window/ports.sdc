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

# Ingress beats from the top
set ingress_ports [get_ports {ing_valid ing_first ing_data*}]
set_input_delay {*}$outside -max $input_budget $ingress_ports
set_input_delay {*}$outside -min 0 $ingress_ports

# Egress beats to the top
set egress_ports [get_ports {egr_valid egr_first egr_data*}]
set_output_delay {*}$outside -max $output_budget $egress_ports
set_output_delay {*}$outside -min 0 $egress_ports

# Pass commands from the dispatcher and their completions
set command_ports [get_ports {pass_valid pass_port* pass_slot* pass_row* pass_mode pass_scale*}]
set_input_delay {*}$outside -max $input_budget $command_ports
set_input_delay {*}$outside -min 0 $command_ports
set_output_delay {*}$outside -max $output_budget [get_ports {pass_start* pass_done*}]
set_output_delay {*}$outside -min 0 [get_ports {pass_start* pass_done*}]

# Soft values to the decoders
set read_ports [get_ports {sv_rd_valid* sv_rd_last* sv_rd_scale* sv_rd_data*}]
set_output_delay {*}$outside -max $output_budget $read_ports
set_output_delay {*}$outside -min 0 $read_ports

# Write-backs from the decoders
set write_ports [get_ports {sv_wb_valid* sv_wb_last* sv_wb_data*}]
set_input_delay {*}$outside -max $input_budget $write_ports
set_input_delay {*}$outside -min 0 $write_ports
set_output_delay {*}$outside -max $output_budget [get_ports sv_wb_ready*]
set_output_delay {*}$outside -min 0 [get_ports sv_wb_ready*]

# Status figures for the top's status words
set_output_delay {*}$outside -max $output_budget [get_ports status_*]
set_output_delay {*}$outside -min 0 [get_ports status_*]

# Reset from the top's last reset stage. Here rst_n is a synchronous reset
# that reaches about 1,400 flops across the whole partition, so it is the one
# input that is not registered next to its pin. Its source at the top is a
# flop with no other load, placed beside the pin, so the path outside is the
# source segment alone (200 ps) with no route across a channel, and the pin
# to the farthest flop gets 518.7 ps. The top's timing on this partition's
# views and the flat timing check the path as a whole.
set reset_budget [expr {$clk_period * 200.0 / 740.7}]
set_input_delay {*}$outside -max $reset_budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan
set scan_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -max $input_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $output_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
