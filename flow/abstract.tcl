# Abstract of a routed partition for the top: LEF, and the timing view of the
# session's corner. One corner a session: with several loaded, every view
# takes the slow corner's clock-to-output, which hides hold at the top.
source flow/common.tcl
set out_dir $build_dir/$level/abstract
file mkdir $out_dir

read_db $build_dir/$level/final/final.odb
read_spef $build_dir/$level/final/final.spef

# The view is written from a copy of the constraints without the input
# drivers, which the model would otherwise count into every arc from a port
# (the clock's above all). The top's own cells drive the pins.
set sdc_dir $out_dir/sdc_$corner_tag
file mkdir $sdc_dir/$level
foreach source [concat [glob constraints/*.sdc] [glob constraints/$level/*.sdc]] {
  set target $sdc_dir/[expr {[file dirname $source] eq "constraints" ? "" : "$level/"}][file tail $source]
  set in [open $source]
  set out [open $target w]
  foreach line [split [read $in] \n] {
    if {![regexp {^\s*set_driving_cell\y} $line]} {
      puts $out $line
    }
  }
  close $in
  close $out
}
set ::clock_tree_built 1
read_sdc $sdc_dir/$level/func.sdc
set_propagated_clock [all_clocks]

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef
}
write_timing_model -library_name ${level}_$corner_tag $out_dir/${level}_$corner_tag.lib
