# Nets of the ports that case analysis holds. Every session of the flow holds
# scan_en and test_mode at their functional values, and the wire estimate then
# gives their nets no wires, so no repair sees their slew or load. Sign-off
# reads them with their wires. Their trees are repaired here with the case
# analysis lifted, to a margin that leaves room for the routed wires, and the
# constants are set again.
set held_ports {scan_en test_mode}
set held_margin 15

proc repair_held_nets {parasitics} {
  global held_ports held_margin
  set held [get_ports $held_ports]
  unset_case_analysis $held
  estimate_parasitics $parasitics
  repair_design -slew_margin $held_margin -cap_margin $held_margin
  set_case_analysis 0 $held
  estimate_parasitics $parasitics
}

# Slew and load limits as sign-off reads them, with those nets free, into the
# file named; returns the count of pins over. `value` is the mode's constant.
proc report_free_limits {path value} {
  global held_ports
  set held [get_ports $held_ports]
  unset_case_analysis $held
  report_check_types -max_slew -max_capacitance -violators -digits 1 > $path
  set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set_case_analysis $value $held
  return $count
}
