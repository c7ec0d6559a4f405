# Window partition, functional mode
set clk_period 740.7
source [file join [file dirname [info script]] clocks.sdc]

# Scan is idle in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] ports.sdc]

# Scan ports carry data only while scan_en is high, and shift.sdc times them
# at the shift clock. In this mode only their hold checks stay.
set_false_path -setup -from [get_ports scan_in*]
# Scan outputs are sampled by the tester in shift only, as above
set_false_path -setup -to [get_ports scan_out*]
