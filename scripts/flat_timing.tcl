# Flat timing of the top across both levels: the top's routed netlist with
# each partition's routed netlist and parasitics placed by instance, in one
# mode at one corner a session, as sign-off times each level.
# Run from the project's root by `make flat-timing`, which sets MODE, CORNER,
# FLOW_BUILD, BANK_LIB and OUT. It writes OUT/summary.txt, the worst paths
# and the slack at every partition pin, and exits 1 on a failing setup or
# hold check.

set mode $::env(MODE)
set corner $::env(CORNER)
set build_dir $::env(FLOW_BUILD)
set out_dir $::env(OUT)
file mkdir $out_dir
set platform $::env(FLOW_HOME)/platforms/asap7
set partitions {fec_decoder fec_window}
set instances {u_decoder_0 fec_decoder u_decoder_1 fec_decoder u_decoder_2 fec_decoder
               u_decoder_3 fec_decoder u_window fec_window}
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}

# Cells and macros only: the partitions come as netlists, not as abstracts
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef views/thermal_sensor.lef
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}
read_liberty $::env(BANK_LIB)
read_liberty views/thermal_sensor_[string tolower $corner].lib

foreach partition $partitions {
  read_verilog $build_dir/$partition/final/final.v
}
read_verilog $build_dir/fec_pool/final/final.v
link_design -hier fec_pool

# Parasitics: the top's, then each partition copy's under its instance
read_spef $build_dir/fec_pool/final/final.spef
foreach {instance partition} $instances {
  read_spef -path $instance $build_dir/$partition/final/final.spef
}

report_parasitic_annotation -report_unannotated > $out_dir/annotation.txt

# The top's constraints, and the banks' derate, which only the partitions'
# own constraints carry
set ::clock_tree_built 1
read_sdc constraints/fec_pool/$mode.sdc
source constraints/sram_derates.sdc
set_propagated_clock [all_clocks]

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set summary [open $out_dir/summary.txt w]
puts $summary [format "flat %s %s: setup WNS %.1f ps, TNS %.1f ps, %d failing; hold WNS %.1f ps, TNS %.1f ps, %d failing" \
  $mode $corner $setup [sta::total_negative_slack -max] [sta::endpoint_violation_count max] \
  $hold [sta::total_negative_slack -min] [sta::endpoint_violation_count min]]

# Paths that cross a partition boundary (its data pins, not its clock),
# worst first
set boundary {}
foreach {instance partition} $instances {
  foreach pin [get_pins $instance/*] {
    if {[get_full_name $pin] ne "$instance/clk"} {
      lappend boundary $pin
    }
  }
}
foreach {kind side} {setup max hold min} {
  set paths [find_timing_paths -through $boundary -path_delay $side -group_path_count 1 -sort_by_slack]
  if {[llength $paths]} {
    set path [lindex $paths 0]
    puts $summary [format "  worst %s across a boundary: %.1f ps at %s" $kind \
      [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
  }
}
close $summary
# Worst setup and hold slack through every partition pin, for the hand-off's
# port table. A pin that no constrained path crosses gets "none", and a note
# says whether it holds a constant or leads to no endpoint.
proc pin_slack {pin side} {
  set slack [get_property $pin slack_$side]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    return none
  }
  format %.1f $slack
}
# The timer keeps no logic value on a hierarchical pin, so a constant is read
# on the cell pins next to it. An endpoint counts where a check can lie: a
# cell input or a port, not the output of a buffer that drives nothing.
proc pin_note {pin} {
  foreach next [concat [get_fanin -to $pin -pin_levels 1] [get_fanout -from $pin -pin_levels 1]] {
    if {![catch {sta::pin_sim_logic_value $next} value] && $value in {0 1}} {
      return "constant $value"
    }
  }
  set checked 0
  foreach end [get_fanout -from $pin -endpoints_only] {
    if {[get_property $end direction] eq "input" || [string first / [get_full_name $end]] < 0} {
      incr checked
    }
  }
  if {!$checked} {
    return "no endpoint"
  }
  if {![llength [get_fanin -to $pin -startpoints_only]]} {
    return "no startpoint"
  }
  return "unconstrained"
}
set ports [open $out_dir/ports.tsv w]
puts $ports "instance\tport\tdirection\tsetup_ps\thold_ps\tnote"
foreach pin $boundary {
  set instance [get_name [get_property $pin instance]]
  set setup [pin_slack $pin max]
  set hold [pin_slack $pin min]
  set note [expr {"none" in [list $setup $hold] ? [pin_note $pin] : ""}]
  puts $ports [join [list $instance [string range [get_full_name $pin] [string length $instance/] end] \
    [get_property $pin direction] $setup $hold $note] \t]
}
close $ports

report_checks -path_delay max -group_path_count 10 -format end > $out_dir/setup_endpoints.txt
report_checks -path_delay min -group_path_count 10 -format end > $out_dir/hold_endpoints.txt
report_checks -path_delay max -through $boundary -group_path_count 3 -format full_clock_expanded > $out_dir/setup_boundary.txt
report_checks -path_delay min -through $boundary -group_path_count 3 -format full_clock_expanded > $out_dir/hold_boundary.txt
report_clock_latency -digits 1 > $out_dir/latency.txt

puts [read [open $out_dir/summary.txt]]
exit [expr {$setup < 0 || $hold < 0}]
