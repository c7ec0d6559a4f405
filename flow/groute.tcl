# Global route stage: routes on gcells, repair on the routed wires, antenna
# check, filler cells
set corners {SS FF}
set timing_views budget
source flow/common.tcl
source flow/report.tcl
source flow/held_nets.tcl
set out_dir $build_dir/$level/groute
file mkdir $out_dir

read_db $build_dir/$level/cts/cts.odb
set_dont_use $dont_use_cells
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/$level/func.sdc
set_propagated_clock [all_clocks]

# Signal layers of the level, clock trunks on M4 and up. The capacity cut
# of each layer is set in the level's settings (flow/LEVEL/stages.tcl) from
# the congestion map of its first route.
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
source flow/$level/stages.tcl
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $out_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global $out_dir
file rename -force $out_dir/timing.txt $out_dir/timing_routed.txt

# Repair on the routed wires. The changed nets are routed again at the end.
global_route -start_incremental
repair_design
repair_held_nets -global_routing
if {$level eq "fec_pool"} {
  remove_pin_net_buffers
}
repair_timing -setup -setup_margin $setup_margin
if {$level eq "fec_pool"} {
  remove_pin_net_buffers
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/congestion_repaired.rpt
estimate_parasitics -global_routing
check_placement -verbose

# ASAP7's technology LEF holds no antenna rules, so this finds nothing there
# and no diode cell is needed. It stays, so that a kit with rules gets the
# report.
set antenna_violations [check_antennas -report_file $out_dir/antenna.rpt]
puts "antennas: $antenna_violations violations"

report_stage groute $out_dir
write_guides $out_dir/groute.guide
write_db $out_dir/groute.odb
write_def $out_dir/groute.def
