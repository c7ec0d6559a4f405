# Constraints of one mode (MODE) as the timer resolves them on the final
# database, for the hand-off. SDC_READ names a written file to read back in a
# fresh session instead, and the worst slack of either session goes to a
# summary beside it.
set corners {SS FF}
set mode $::env(MODE)
source flow/common.tcl
set out_dir $build_dir/$level/sdc
file mkdir $out_dir

read_db $build_dir/$level/final/final.odb
read_spef $build_dir/$level/final/final.spef

# Written: the flow's constraints with the tree propagated, as the final
# timing reads them. The port budgets then count from the mean arrival of
# this layout, and the reference pin that stands for it is written out.
if {![info exists ::env(SDC_READ)]} {
  set ::clock_tree_built 1
  read_sdc constraints/$level/$mode.sdc
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp -digits 4 $out_dir/$mode.sdc
  set session written
} else {
  read_sdc $::env(SDC_READ)
  set session read
}

# A mode with no path of a kind has no worst slack
proc worst {side} {
  set slack [sta::worst_slack $side]
  expr {abs($slack) > 1e20 ? "INF" : [format %.4f $slack]}
}
set summary [open $out_dir/${mode}_$session.txt w]
puts $summary [format "%s %s %s (%s): setup WNS %s ps, hold WNS %s ps" \
  $level $mode $session [join $corners ,] [worst -max] [worst -min]]
close $summary
