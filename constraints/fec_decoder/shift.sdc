# Decoder partition, scan shift
set clk_period 10000
source [file join [file dirname [info script]] clocks.sdc]

# Test mode is static in test and held. The scan enable stays free, so that
# its paths to the scan flops and clock gates are timed for the switch
# between shift and capture.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] ports.sdc]
