# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set sensor_outside [at_mean_arrival sensor_clk]

# Ingress from the equalizer
set_input_delay {*}$outside -max $ingress_budget [get_ports in_*]
set_input_delay {*}$outside -min 0 [get_ports in_*]

# Egress to the deframer
set_output_delay {*}$outside -max $egress_budget [get_ports out_*]
set_output_delay {*}$outside -min 0 [get_ports out_*]

# Scan: chain 80 runs on the sensor clock, the others on the core clock
set scan_budget [expr {0.6 * $clk_period}]
set core_chains {}
for {set chain 0} {$chain < 80} {incr chain} {
  lappend core_chains $chain
}
set core_scan_inputs [get_ports [concat {scan_en test_mode} [lmap chain $core_chains {format {scan_in[%d]} $chain}]]]
set core_scan_outputs [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set_input_delay {*}$outside -max $scan_budget $core_scan_inputs
set_input_delay {*}$outside -min 0 $core_scan_inputs
set_output_delay {*}$outside -max $scan_budget $core_scan_outputs
set_output_delay {*}$outside -min 0 $core_scan_outputs
set sensor_scan_budget [expr {0.6 * $sensor_period}]
set_input_delay {*}$sensor_outside -max $sensor_scan_budget [get_ports {scan_in[80]}]
set_input_delay {*}$sensor_outside -min 0 [get_ports {scan_in[80]}]
set_output_delay {*}$sensor_outside -max $sensor_scan_budget [get_ports {scan_out[80]}]
set_output_delay {*}$sensor_outside -min 0 [get_ports {scan_out[80]}]

# Pin resets, asynchronous to both clocks (see crossings.sdc). Their paths
# are bounded from the pin itself, so the delay takes no reference pin: the
# mean tree latency would otherwise come off the bound.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock sensor_clk 0 [get_ports sensor_rst_n]
