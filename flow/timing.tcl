# Timing of the final database in one mode at the given corners, on its
# extracted parasitics: MODE (func or shift) and CORNERS (SS, TT, FF)
set corners $::env(CORNERS)
set mode $::env(MODE)
source flow/common.tcl
source flow/report.tcl
source flow/held_nets.tcl
set out_dir $build_dir/$level/final/timing_${mode}_[string tolower [join $corners _]]
file mkdir $out_dir

read_db $build_dir/$level/final/final.odb
read_spef $build_dir/$level/final/final.spef
set ::clock_tree_built 1
read_sdc constraints/$level/$mode.sdc
set_propagated_clock [all_clocks]
report_stage $mode $out_dir

# Slew at the register clock pins, which sign-off holds to 60 ps at the
# typical corner
set worst 0.0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
set summary [open $out_dir/timing.txt a]
puts $summary [format "largest clock pin slew: %.1f ps at %s" $worst $worst_pin]
close $summary

# Slew and load with scan_en and test_mode free, as sign-off reads them
set over [report_free_limits $out_dir/limits_free.txt [expr {$mode eq "shift"}]]
set summary [open $out_dir/timing.txt a]
puts $summary "pins over their slew or load limit with the held ports free: $over"
close $summary
