# Parasitics of the final database for the hand-off at the session's corner
# (CORNER: SS, TT or FF). The kit's extraction rules hold a single process
# corner, so every corner's file carries the same resistance and capacitance,
# and the corners differ in the cells' views alone.
source flow/common.tcl
set out_dir $build_dir/$level/parasitics
file mkdir $out_dir

read_db $build_dir/$level/final/final.odb
define_process_corner -ext_model_index 0 $corner_tag
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/${level}_$corner_tag.spef
