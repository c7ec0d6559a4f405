# Power grid of a partition: M1 and M2 rails, M5 and M6 straps, pins on M6

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The window's crossbars between its bank columns draw the most current per
# area, and at a 5.4 um pitch of M5 their rails dropped 1.25% of the supply
# (limit 1%), so the window takes twice as many M5 straps
set m5_pitch [dict get {fec_decoder 5.4 fec_window 2.7} $level]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Banks: their M4 rails meet the M5 straps that cross them
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeregfile_64x64 \
  -orient {R0 MX MY R180} -halo {2.16 1.08 2.16 1.08}
add_pdn_connect -grid banks -layers {M4 M5}

pdngen
