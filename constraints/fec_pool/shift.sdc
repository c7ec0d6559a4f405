# Top level, scan shift
set clk_period 10000
set sensor_period 10000

# Ingress and egress carry no data in shift and take the share of the
# period that the other ports have
set ingress_budget [expr {0.6 * $clk_period}]
set egress_budget [expr {0.6 * $clk_period}]

source [file join [file dirname [info script]] clocks.sdc]

# Test mode is static in test and held. The scan enable stays free, so that
# its paths to the scan flops and clock gates are timed for the switch
# between shift and capture.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] ports.sdc]
source [file join [file dirname [info script]] crossings.sdc]

# The scan enable also reaches the sensor chain's flops, whose hold the
# crossing exceptions leave unchecked from clk
set_input_delay {*}$sensor_outside -max $sensor_scan_budget -add_delay [get_ports scan_en]
set_input_delay {*}$sensor_outside -min 0 -add_delay [get_ports scan_en]
