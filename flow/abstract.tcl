# Abstract of a placed partition for the top: LEF, and the timing view of the
# session's corner (one corner a session, so that no view takes another's delays)
source flow/common.tcl
set out_dir $build_dir/$level/abstract
file mkdir $out_dir

read_db $build_dir/$level/place/place.odb
read_sdc constraints/$level/func.sdc

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef
}

# The view leaves out the clock port's driver, which the top's own tree
# replaces. Clocks are ideal and wires estimated, so its figures are estimates
# until the partition has a tree and routes.
set_drive 0 [get_ports clk]
estimate_parasitics -placement
write_timing_model -library_name ${level}_$corner_tag $out_dir/${level}_$corner_tag.lib
