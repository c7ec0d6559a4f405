# Clock tree stage: bank clocks off, tree, bank clocks on the register tree,
# constraints again on the built tree, setup and hold repair, legal placement
set corners {SS FF}
set timing_views budget
source flow/common.tcl
source flow/report.tcl
source flow/bank_clocks.tcl
source flow/held_nets.tcl
set out_dir $build_dir/$level/cts
file mkdir $out_dir

read_db $build_dir/$level/place/place.odb
set_dont_use $dont_use_cells
read_sdc constraints/$level/func.sdc
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer

# Clock wires are routed on M5 and M6 over most of their length, and M5
# has less than half the resistance that the platform assumes for clocks
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Tree of SLVT buffers, which gives the least insertion delay and so the
# least on-chip variation on the paths between the levels
set detached [detach_bank_clocks]
set clock_buffers {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_SL \
  -sink_clustering_size 24 -sink_clustering_max_diameter 40 {*}[tool_options clock_tree]
set attached [attach_bank_clocks $detached BUFx12f_ASAP7_75t_SL]
set listing [open $out_dir/bank_clocks.txt w]
puts $listing [join $attached \n]
close $listing
detailed_placement
estimate_parasitics -placement

# Port budgets follow the built tree: the constraints are read again, and
# at_mean_arrival then takes the register nearest the mean arrival as the
# reference pin of every port delay
set ::clock_tree_built 1
read_sdc constraints/$level/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage tree $out_dir
file rename -force $out_dir/timing.txt $out_dir/timing_tree.txt

# Setup at the slow corner, hold at both, to the level's margin
source flow/$level/stages.tcl
if {$level eq "fec_pool"} {
  delay_window_clock
}
repair_design
repair_held_nets -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage cts $out_dir
write_db $out_dir/cts.odb
write_def $out_dir/cts.def
