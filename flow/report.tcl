# Timing summary of a stage: setup and hold over the session's corners, the
# clock's latency and skew, the worst paths and the cell area
proc report_stage {stage out_dir} {
  global level corners
  set summary [open $out_dir/timing.txt w]
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  puts $summary [format "%s %s (%s): setup WNS %.1f ps, TNS %.1f ps, %d failing; hold WNS %.1f ps, TNS %.1f ps, %d failing" \
    $level $stage [join $corners ,] $setup [sta::total_negative_slack -max] [sta::endpoint_violation_count max] \
    $hold [sta::total_negative_slack -min] [sta::endpoint_violation_count min]]
  close $summary
  report_clock_latency -digits 1 >> $out_dir/timing.txt
  report_clock_skew -digits 1 >> $out_dir/timing.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $out_dir/limits.txt
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $out_dir/endpoints.txt
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out_dir/paths.txt
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out_dir/hold_paths.txt
  report_design_area
}
