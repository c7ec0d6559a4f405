# Placement stage: global placement, port buffers, design repair, legal placement
set timing_views budget
source flow/common.tcl
set out_dir $build_dir/$level/place
file mkdir $out_dir

read_db $build_dir/$level/floorplan/floorplan.odb
set_dont_use $dont_use_cells
read_sdc constraints/$level/func.sdc
set_routing_layers -signal M2-$top_routing_layer -clock M2-$top_routing_layer

# Target density a little above the utilization of each level
set density [dict get {fec_decoder 0.70 fec_window 0.62 fec_pool 0.60} $level]

# Port registers at their pins, in the partitions
if {$level in {fec_decoder fec_window}} {
  source flow/port_registers.tcl
}

# Timing-driven passes at high overflow (GPL-0107) kept about 6,000 buffers in
# the window and 3,100 at the top, on paths that the tree stage's repairs time
# with the real wires, and they congested the global route of both. There
# placement only weights nets by slack. The decoder keeps its repairs, which
# drew 0.07 mW less than without.
set keep_resize [dict get {fec_decoder 1 fec_window 0 fec_pool 0} $level]
global_placement -timing_driven -density $density -keep_resize_below_overflow $keep_resize

# Chains and spares. The top's spare flops join the chains, so they are
# placed before the stitch.
if {$level eq "fec_pool"} {
  source flow/spares.tcl
  source flow/spare_flops.tcl
  source flow/scan_stitch.tcl
} else {
  source flow/scan_stitch.tcl
  source flow/spares.tcl
}
estimate_parasitics -placement

# At the top, a net that joins partition pins alone runs straight between
# pins that face each other across the band or the channel. Repair could
# only put its buffers beside the pin fields, which hold no rows, and the
# detour cost up to 270 ps of the 120 ps route budget, so these nets are
# left to the router.
if {$level eq "fec_pool"} {
  set pin_nets 0
  set ::pin_net_lengths {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} continue
    set iterms [$net getITerms]
    if {[llength $iterms] < 2} continue
    set blocks_only 1
    foreach iterm $iterms {
      if {![[[$iterm getInst] getMaster] isBlock]} { set blocks_only 0; break }
    }
    if {$blocks_only} {
      $net setDoNotTouch 1
      set box [$net getTermBBox]
      lappend ::pin_net_lengths [$net getName] \
        [ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]]
      incr pin_nets
    }
  }
  tool_step pin_nets
  puts "place: $pin_nets nets between partition pins left to the router"
}

# Port buffers and design repair with scan_en and test_mode free, so that
# they get their buffers and trees like any other net
source flow/held_nets.tcl
set held [get_ports $held_ports]
unset_case_analysis $held
estimate_parasitics -placement
# The window's output registers sit at their pins and drive the short nets
# to the decoders' pin fields, so its outputs take no port buffer
if {$level eq "fec_window"} {
  buffer_ports -inputs
} else {
  buffer_ports
}
repair_design
set_case_analysis 0 $held
if {$level eq "fec_pool"} {
  source flow/fec_pool/stages.tcl
  remove_pin_net_buffers
}

# Repair must never take a port buffer out again or hang logic on a port
# net, so the nets between the ports and their buffers are left alone from
# here on. The clock ports are not, since the tree starts there, and nor
# are the supplies, which later cells must still join.
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getName] in $clock_ports || [$net getSigType] in {POWER GROUND}} continue
  $net setDoNotTouch 1
}

detailed_placement
estimate_parasitics -placement

# Setup repair at placement, on the top only. Its egress pin registers sit
# about 190 um from their pins and its reset comes in on the far edge, so the
# placed figure without it is that of an unsized netlist, and the tree makes
# those paths later still. The partitions keep the flow of their sign-off.
set place_setup_repair [dict get {fec_decoder 0 fec_window 0 fec_pool 1} $level]
if {$place_setup_repair} {
  repair_timing -setup -setup_margin 0
  remove_pin_net_buffers
  detailed_placement
  estimate_parasitics -placement
}
check_placement -verbose

# Timing at the slow corner with ideal clocks
set slack [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set failing [sta::endpoint_violation_count max]
set summary [open $out_dir/timing.txt w]
puts $summary [format "%s place: setup WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $level $slack $tns $failing]
close $summary
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $out_dir/endpoints.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out_dir/paths.txt

# Worst paths by kind, for the RTL: inside, from inputs, to outputs
set registers [all_registers]
set kinds [list \
  inside [list -from $registers -to $registers] \
  from_inputs [list -from [all_inputs] -to $registers] \
  to_outputs [list -from $registers -to [all_outputs]]]
set summary [open $out_dir/timing.txt a]
foreach {kind selection} $kinds {
  set paths [find_timing_paths {*}$selection -path_delay max -group_path_count 1 -sort_by_slack]
  if {[llength $paths]} {
    puts $summary [format "  worst %s: %.1f ps at %s" $kind [sta::time_sta_ui [[lindex $paths 0] slack]] \
      [get_full_name [[lindex $paths 0] pin]]]
  }
  report_checks {*}$selection -path_delay max -group_path_count 5 -fields {fanout} -digits 1 > $out_dir/paths_$kind.txt
}
close $summary
report_design_area

foreach region [[ord::get_db_block] getRegions] { foreach group [$region getGroups] { odb::dbGroup_destroy $group }; odb::dbRegion_destroy $region }
write_db $out_dir/place.odb
write_def $out_dir/place.def
