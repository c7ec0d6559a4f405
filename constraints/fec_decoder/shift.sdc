# Decoder partition, scan shift
set clk_period 10000
source [file join [file dirname [info script]] clocks.sdc]

# Shift holds the scan enable and test mode asserted
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] ports.sdc]
