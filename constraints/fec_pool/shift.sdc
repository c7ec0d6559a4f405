# Top level, scan shift
set clk_period 10000
set sensor_period 10000

# Ingress and egress carry no data in shift and take the share of the
# period that the other ports have
set ingress_budget [expr {0.6 * $clk_period}]
set egress_budget [expr {0.6 * $clk_period}]

source [file join [file dirname [info script]] clocks.sdc]

# Shift holds the scan enable and test mode asserted
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] ports.sdc]
source [file join [file dirname [info script]] crossings.sdc]
