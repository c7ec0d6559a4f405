# Detailed route stage: detailed routing on the global routes, repair on the
# extracted wires, filler cells, checks, and timing on extracted wires
set corners {SS FF}
set timing_views budget
source flow/common.tcl
source flow/report.tcl
source flow/$level/stages.tcl
set out_dir $build_dir/$level/route
file mkdir $out_dir

read_db $build_dir/$level/groute/groute.odb
set_dont_use $dont_use_cells
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc constraints/$level/func.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer

detailed_route -output_drc $out_dir/drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_routing_layer -verbose 1

# Wires that the router had to lead round a crowded place can cost a path
# more than the global route foretold: repair on the extracted wires, and
# route the changed nets again
set extraction_rules $platform/rcx_patterns.rules
tool_step routed_repair

# Fillers come last and have no metal but the supply rails, so they can
# break no spacing to the wires. The decaps of the kit have M1 shapes of
# their own and stay out.
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

set antenna_violations [check_antennas -report_file $out_dir/antenna.rpt]
puts "antennas: $antenna_violations violations"
set drc_count [detailed_route -check_only -output_drc $out_dir/drc_final.rpt]

# The database and DEF go out before extraction, which drops the router's
# patches
write_db $out_dir/route.odb
write_def $out_dir/route.def

extract_parasitics -ext_model_file $extraction_rules
write_spef $out_dir/route.spef
read_spef $out_dir/route.spef
report_stage route $out_dir
