# ECO stage: repair of what routing left, with incremental placement and routing
set corners {SS FF}
set timing_views budget
source flow/common.tcl
source flow/report.tcl
source flow/held_nets.tcl
source flow/$level/stages.tcl
set out_dir $build_dir/$level/eco
file mkdir $out_dir
set routed $build_dir/$level/route/route.odb

read_db $routed
set_dont_use $dont_use_cells
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer

# Extracted wires, as the final stage reads them
set extraction_rules $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $extraction_rules
write_spef $out_dir/routed.spef
read_spef $out_dir/routed.spef
set ::clock_tree_built 1

# Placement of every logic cell, to count what the repairs change
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
      continue
    }
    dict set places [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# Fillers make way for new cells, and come back after routing. The places
# and nets of the cells are kept first, to find what the repairs change.
set started 0
proc start_repair {} {
  global started original original_nets
  if {$started} {
    return
  }
  set started 1
  remove_fillers
  set original [cell_places]
  set original_nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets [$net getName]
      }
    }
    dict set original_nets [$inst getName] $nets
  }
  global_route -start_incremental
}

# Shift pass: hold alone, since shift has microseconds of setup slack. It
# comes first because a mode cannot be taken up again once the session has
# moved on to the next, and the functional pass then sees its buffers.
read_sdc constraints/$level/shift.sdc
set_propagated_clock [all_clocks]
report_stage shift_routed $out_dir
file rename -force $out_dir/timing.txt $out_dir/timing_shift_routed.txt
set shift_before [sta::endpoint_violation_count min]
puts "eco shift hold misses before: $shift_before"
if {$shift_before > 0} {
  start_repair
  repair_timing -hold -hold_margin 2
  puts "eco shift hold misses after repair: [sta::endpoint_violation_count min]"
}

# Functional pass. Setting the mode drops the shift constraints.
set_mode func
read_sdc constraints/$level/func.sdc
set_propagated_clock [all_clocks]
report_stage routed $out_dir
file rename -force $out_dir/timing.txt $out_dir/timing_routed.txt

# Misses, the slew and load of the held nets read with their case lifted
proc count_misses {} {
  global held_ports
  set misses [dict create \
    setup [sta::endpoint_violation_count max] \
    hold [sta::endpoint_violation_count min] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count]]
  set held [get_ports $held_ports]
  unset_case_analysis $held
  dict set misses held [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set_case_analysis 0 $held
  return $misses
}
set before [count_misses]
puts "eco misses before: $before"

# Setup margin that the repair reaches over the flow's own timing, in ps
# (flow/LEVEL/stages.tcl). Below it, the few paths left are repaired here.
set guard_short [expr {[sta::worst_slack -max] < $setup_margin}]
puts "eco setup below the margin of $setup_margin ps: $guard_short"

set changed {}
set added {}
set removed {}
if {[tcl::mathop::+ {*}[dict values $before]] > 0 || $started || $guard_short} {
  start_repair

  # Margins are small, so that the repair stays close to the misses
  if {[dict get $before slew] + [dict get $before capacitance] + [dict get $before fanout] > 0} {
    repair_design -slew_margin 5 -cap_margin 5
  }
  # The held nets take the stages' margin, since sign-off reads them in shift at
  # FF with the routed wires (two pins of the window at 332.6 ps of 320 after a
  # repair to 5 ps)
  if {[dict get $before held] > 0} {
    set held [get_ports $held_ports]
    unset_case_analysis $held
    repair_design -slew_margin $held_margin -cap_margin $held_margin
    set_case_analysis 0 $held
  }
  if {[dict get $before setup] > 0 || $guard_short} {
    repair_timing -setup -setup_margin [expr {max(2, $setup_margin)}]
  }
  if {[dict get $before hold] > 0 || [sta::endpoint_violation_count min] > 0} {
    repair_timing -hold -hold_margin 2
  }
  # The repairs with the held nets' case lifted can leave a slew miss in func
  if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
      + [sta::max_fanout_violation_count] > 0} {
    repair_design -slew_margin 5 -cap_margin 5
  }

  set current [cell_places]
  dict for {name place} $current {
    if {![dict exists $original $name]} {
      lappend added $name
    } elseif {[dict get $original $name] ne $place} {
      lappend changed $name
    }
  }
  dict for {name place} $original {
    if {![dict exists $current $name]} {
      lappend removed $name
    }
  }
}
set change_count [expr {[llength $added] + [llength $changed] + [llength $removed]}]
puts "eco changes: $change_count ([llength $added] added, [llength $changed] resized or moved, [llength $removed] removed)"

if {$change_count == 0} {
  # Nothing changed: the routed database goes on as it is. A copy keeps the
  # time of its source, and make would then run this stage every time.
  set route_dir $build_dir/$level/route
  file copy -force $routed $out_dir/eco.odb
  file copy -force $route_dir/route.def $out_dir/eco.def
  file copy -force $out_dir/timing_routed.txt $out_dir/timing.txt
  file copy -force $route_dir/drc.rpt $out_dir/drc.rpt
  file copy -force $route_dir/drc_final.rpt $out_dir/drc_final.rpt
  file copy -force $route_dir/route.log $out_dir/routed.log
  foreach copy {eco.odb eco.def timing.txt drc.rpt drc_final.rpt routed.log} {
    file mtime $out_dir/$copy [clock seconds]
  }
} else {
  # Legal places for the new, resized and moved cells only: every other cell
  # is locked meanwhile
  set movable [dict create]
  foreach name [concat $added $changed] {
    dict set movable $name 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $movable [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Wires of every net that lost, gained or moved a pin are routed anew
  set block [ord::get_db_block]
  set touched [dict create]
  foreach name [dict keys $movable] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
  foreach name $removed {
    foreach net_name [dict get $original_nets $name] {
      if {[$block findNet $net_name] ne "NULL"} {
        dict set touched $net_name 1
      }
    }
  }
  foreach net_name [dict keys $touched] {
    set wire [[$block findNet $net_name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco nets routed again: [dict size $touched]"
  global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt
  detailed_route -output_drc $out_dir/drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_routing_layer -verbose 1

  set fillers {}
  foreach vt {R L SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
  }
  filler_placement $fillers
  global_connect
  check_placement -verbose
  detailed_route -check_only -output_drc $out_dir/drc_final.rpt

  write_db $out_dir/eco.odb
  write_def $out_dir/eco.def

  extract_parasitics -ext_model_file $extraction_rules
  write_spef $out_dir/eco.spef
  read_spef $out_dir/eco.spef
  report_stage eco $out_dir
  puts "eco misses after: [count_misses]"
}
set summary [open $out_dir/timing.txt a]
puts $summary "eco changes: $change_count; misses before: $before; shift hold $shift_before"
close $summary
