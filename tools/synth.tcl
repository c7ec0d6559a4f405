# Synthesis of one level with gatesyn: gatesyn tools/synth.tcl
# Inputs come from tools/flow.mk through the environment.

set level $env(LEVEL)
set out_dir $env(SYNTH_DIR)
file mkdir $out_dir

set_thread_count $env(THREADS)

# Libraries: slow corner, cells first since the first one sets the units
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $env(SYNTH_LEFS) {
  read_lef $lef
}

# Cells that synthesis must not pick. Flops without a scan twin would stay out
# of the chains, scan flops and clock gates are placed by the flow and the RTL,
# and the smallest drive strengths crowd the router.
set_dont_use $env(SYNTH_DONT_USE)

# Registers stay as the RTL names them, uninverted, for the RTL proof and the
# scan swap after the floorplan.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -per_port

set_reset_inputs $env(SYNTH_RESETS)

set read_options [list -top $level -ignore_assertions]
foreach module $env(SYNTH_BLACKBOXES) {
  lappend read_options -blackbox $module
}
read_rtl {*}$read_options {*}$env(SYNTH_FILES)

read_sdc -read_dir /opt/signoff -read_dir $env(SDC_DIR) $env(SYNTH_SDC)

synthesize -stages $out_dir/stages

report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 4 > $out_dir/paths.txt
report_cell_usage > $out_dir/cells.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/netlist.v
