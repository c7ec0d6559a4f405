# Final stage: the routed database as the hand-off (DEF, netlist), its
# extracted parasitics and its timing at the slow and fast corners
set corners {SS FF}
source flow/common.tcl
source flow/report.tcl
set out_dir $build_dir/$level/final
file mkdir $out_dir

read_db $build_dir/$level/eco/eco.odb
write_db $out_dir/final.odb
write_def $out_dir/final.def

# Netlist for timing and simulation, without the cells that carry no logic
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells [lsort -unique $physical_only] $out_dir/final.v

if {$level eq "fec_pool"} {
  source flow/bumps.tcl
  write_bumps $out_dir/power_sources.toml
}

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/final.spef
read_spef $out_dir/final.spef
set ::clock_tree_built 1
read_sdc constraints/$level/func.sdc
set_propagated_clock [all_clocks]
report_stage final $out_dir
