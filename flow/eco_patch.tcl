# Functional ECO of a routed level: the patch table of scripts/eco_patch.py
# applied to the released final database, with spare gates where they fit,
# then incremental placement and routing. It writes the ECO build's route
# stage, which the flow's own ECO stage then repairs in both modes.
set corners {SS FF}
source flow/common.tcl
source flow/report.tcl
source flow/$level/stages.tcl
set out_dir $build_dir/$level/route
file mkdir $out_dir

read_db $::env(ECO_START)
set_dont_use $dont_use_cells
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set record [open $out_dir/patch_record.tsv w]
puts $record "# what the functional ECO did to the database, row by row"

# Names of the database escape the brackets of synthesis names
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the released database"
  }
  return $inst
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Patch rows
set rows {}
set table [open $::env(ECO_PATCH)]
while {[gets $table line] >= 0} {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set fields [split $line "\t"]
  if {[llength $fields] != 4} {
    error "eco: unparsed patch row: $line"
  }
  lappend rows $fields
}
close $table

# Nets of the patch: new ones created, released ones found by a pin or port
set nets [dict create]
proc patch_net {ref} {
  global nets block
  if {[dict exists $nets $ref]} {
    return [dict get $nets $ref]
  }
  lassign [split $ref :] kind name
  switch $kind {
    new {
      set net [odb::dbNet_create $block $name]
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "eco: no port $name"
      }
      set net [$bterm getNet]
    }
    pin {
      set slash [string last / $name]
      set iterm [[find_inst [string range $name 0 $slash-1]] findITerm [string range $name $slash+1 end]]
      set net [$iterm getNet]
    }
    default {
      error "eco: unknown net reference $ref"
    }
  }
  if {$net eq "NULL"} {
    error "eco: $ref has no net"
  }
  dict set nets $ref $net
  return $net
}

# Places: every new cell goes to the mean of the released cells that its
# nets reach, with cells that reach only new ones taking their neighbours'
# places over a few rounds
set new_cells [dict create]
set links [dict create]
set anchors [dict create]
foreach row $rows {
  lassign $row kind name pin ref
  switch $kind {
    register - gate {
      dict set new_cells $name $row
    }
    connect - output {
      dict lappend links $ref $name
    }
    reconnect {
      dict lappend links $ref $name
      dict set anchors $name [inst_center [find_inst $name]]
    }
  }
}
dict for {ref names} $links {
  if {[string match pin:* $ref]} {
    set slash [string last / $ref]
    dict set anchors $ref [inst_center [find_inst [string range $ref 4 $slash-1]]]
  }
}
set sum_x 0
set sum_y 0
dict for {name place} $anchors {
  incr sum_x [lindex $place 0]
  incr sum_y [lindex $place 1]
}
set middle [list [expr {$sum_x / [dict size $anchors]}] [expr {$sum_y / [dict size $anchors]}]]
set places [dict create]
dict for {name row} $new_cells {
  dict set places $name $middle
}
for {set round 0} {$round < 8} {incr round} {
  set next [dict create]
  dict for {name row} $new_cells {
    set points {}
    dict for {ref names} $links {
      if {$name ni $names} continue
      if {[dict exists $anchors $ref]} {
        lappend points [dict get $anchors $ref]
      }
      foreach other $names {
        if {$other eq $name} continue
        if {[dict exists $anchors $other]} {
          lappend points [dict get $anchors $other]
        } elseif {[dict exists $places $other]} {
          lappend points [dict get $places $other]
        }
      }
    }
    if {[llength $points] == 0} {
      dict set next $name [dict get $places $name]
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    dict set next $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
  set places $next
}

# Spare gates of the flow's table, by function, that lie within reach of a
# gate's place. A spare further off would add more wire than a new cell
# costs, so such gates get new cells. Only a gate that drives nothing but D
# pins of added registers takes a spare: its path runs from one register to
# the next with a single gate, while on a deeper path the detour to a spare
# cost the setup margin (run record of the status word 0 ECO).
set spare_reach [expr {80 * $dbu}]
set gate_output [dict create]
set net_loads [dict create]
foreach row $rows {
  lassign $row kind name pin ref
  switch $kind {
    output {
      dict set gate_output $name $ref
    }
    connect - reconnect {
      dict lappend net_loads $ref [list $name $pin]
    }
  }
}
proc spare_fits {name} {
  global gate_output net_loads new_cells
  set ref [dict get $gate_output $name]
  if {![dict exists $net_loads $ref]} {
    return 0
  }
  foreach load [dict get $net_loads $ref] {
    lassign $load load_name load_pin
    if {$load_pin ne "D" || ![dict exists $new_cells $load_name] || [lindex [dict get $new_cells $load_name] 0] ne "register"} {
      return 0
    }
  }
  return 1
}
proc cell_function {master} {
  regsub {x[0-9p]+_ASAP7_75t_(R|L|SL)$} $master {} function
  return $function
}
set spares [dict create]
set spare_table [open $::env(ECO_SPARES)]
while {[gets $spare_table line] >= 0} {
  lassign [split $line "\t"] name master
  if {$name eq "name" || [string index $line 0] eq "#"} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: spare $name of the table is not in the database"
  }
  dict lappend spares [cell_function $master] $inst
}
close $spare_table
set used_spares [dict create]

proc take_spare {function place} {
  global spares used_spares spare_reach
  if {![dict exists $spares $function]} {
    return NULL
  }
  set best NULL
  set best_distance $spare_reach
  foreach inst [dict get $spares $function] {
    if {[dict exists $used_spares [$inst getName]]} continue
    set gap [distance [inst_center $inst] $place]
    if {$gap <= $best_distance} {
      set best $inst
      set best_distance $gap
    }
  }
  return $best
}

# A spare is freed from its tie and dont_touch before it takes the patch's nets
proc free_spare {inst} {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    $net setDoNotTouch 0
    $iterm disconnect
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

# Fillers make way for the new cells and come back after routing
remove_fillers
global_route -start_incremental

# Cells of the patch
set instances [dict create]
set added {}
set spare_count 0
dict for {name row} $new_cells {
  lassign $row kind name master source
  set place [dict get $places $name]
  set spare NULL
  if {$kind eq "gate" && [spare_fits $name]} {
    set spare [take_spare [cell_function $master] $place]
  }
  if {$spare ne "NULL"} {
    free_spare $spare
    dict set used_spares [$spare getName] 1
    dict set instances $name $spare
    incr spare_count
    puts $record "spare\t$name\t[[$spare getMaster] getName]\t[$spare getName]"
    continue
  }
  set lib_master [[ord::get_db] findMaster $master]
  if {$lib_master eq "NULL"} {
    error "eco: no master $master"
  }
  set inst [odb::dbInst_create $block $lib_master [db_name $name]]
  $inst setLocation [expr {[lindex $place 0] - [$lib_master getWidth] / 2}] [expr {[lindex $place 1] - [$lib_master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  dict set instances $name $inst
  lappend added $inst
  puts $record "added\t$name\t$master\t$kind"
}

# Connections, with the released D pins of changed registers taken off
# their old cones
set released_d_nets {}
foreach row $rows {
  lassign $row kind name pin ref
  if {$kind ni {connect output reconnect}} continue
  if {$kind eq "reconnect"} {
    set iterm [[find_inst $name] findITerm $pin]
    set old_net [$iterm getNet]
    if {$old_net ne "NULL"} {
      lappend released_d_nets [$old_net getName]
      $iterm disconnect
    }
    puts $record "reconnected\t$name\t$pin\t$ref"
  } else {
    set iterm [[dict get $instances $name] findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: [[[dict get $instances $name] getMaster] getName] has no pin $pin"
    }
  }
  $iterm connect [patch_net $ref]
}

# Clock, scan enable and scan chain of the new registers. Each takes the
# nearest leaf of its clock's tree, and the scan enable of the nearest
# released scan flop.
proc clock_leaves {root_net} {
  set leaves {}
  set queue [list $root_net]
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set sinks 0
    set places {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr sinks
        lappend places [inst_center $inst]
      } elseif {[regexp {^(BUF|CKINV|INV|HB)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
    if {$sinks > 0} {
      lappend leaves [list $net $sinks $places]
    }
  }
  return $leaves
}

proc net_driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [inst_center [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  return {0 0}
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $instances [string map {\\[ [ \\] ]} [$inst getName]]]} {
    lappend scan_flops $inst
  }
}
set leaf_cache [dict create]
set new_registers {}
foreach row $rows {
  lassign $row kind name master root
  if {$kind ne "register"} continue
  set inst [dict get $instances $name]
  lappend new_registers $inst
  set place [dict get $places $name]
  if {![dict exists $leaf_cache $root]} {
    dict set leaf_cache $root [clock_leaves [patch_net $root]]
  }

  # The leaf with a sink nearest the new register, among those that still
  # have fewer sinks than the fullest leaf of its tree had, so that the new
  # sink joins a cluster of the tree and no leaf's slew grows past what the
  # tree built
  set leaves [dict get $leaf_cache $root]
  set most 0
  foreach leaf $leaves {
    set most [expr {max($most, [lindex $leaf 1])}]
  }
  set best ""
  set best_index -1
  for {set index 0} {$index < [llength $leaves]} {incr index} {
    lassign [lindex $leaves $index] leaf sinks sink_places
    if {$sinks >= $most} continue
    set gap ""
    foreach sink_place $sink_places {
      set sink_gap [distance $sink_place $place]
      if {$gap eq "" || $sink_gap < $gap} {
        set gap $sink_gap
      }
    }
    if {$best eq "" || $gap < $best_gap} {
      set best $leaf
      set best_index $index
      set best_gap $gap
    }
  }
  if {$best eq ""} {
    error "eco: every leaf of the clock root $root of $name is full"
  }
  lset leaves $best_index 1 [expr {[lindex $leaves $best_index 1] + 1}]
  lset leaves $best_index 2 [concat [lindex $leaves $best_index 2] [list $place]]
  dict set leaf_cache $root $leaves
  [$inst findITerm CLK] connect $best
  set nearest ""
  foreach flop $scan_flops {
    set gap [distance [inst_center $flop] $place]
    if {$nearest eq "" || $gap < $nearest_gap} {
      set nearest $flop
      set nearest_gap $gap
    }
  }
  [$inst findITerm SE] connect [[$nearest findITerm SE] getNet]
  puts $record "clocked\t$name\t[$best getName]\t[format %.1f [expr {double($best_gap) / $dbu}]] um from its nearest sink"
}

# The new registers join the chain of the nearest released flop, right after
# it, in the order of a nearest-neighbour walk
set chains {}
set chain_file [open $::env(ECO_CHAINS)]
while {[gets $chain_file line] >= 0} {
  if {[string match "chain *" $line]} {
    lappend chains $line
  }
}
close $chain_file
set best_chain -1
foreach chain $chains {
  lassign $chain word index clock length
  if {$clock ne "clk"} continue
  set members [lrange $chain 4 end]
  for {set position 0} {$position < [llength $members] - 1} {incr position} {
    set flop [$block findInst [lindex $members $position]]
    set gap [distance [inst_center $flop] $middle]
    if {$best_chain < 0 || $gap < $best_gap} {
      set best_chain [lsearch -exact $chains $chain]
      set best_position $position
      set best_gap $gap
    }
  }
}
set chain [lindex $chains $best_chain]
set members [lrange $chain 4 end]
set before [$block findInst [lindex $members $best_position]]
set after [$block findInst [lindex $members $best_position+1]]
set order {}
set left $new_registers
set current [inst_center $before]
while {[llength $left]} {
  set pick 0
  set pick_gap -1
  for {set index 0} {$index < [llength $left]} {incr index} {
    set inst [lindex $left $index]
    set name [string map {\\[ [ \\] ]} [$inst getName]]
    set gap [distance [dict get $places $name] $current]
    if {$pick_gap < 0 || $gap < $pick_gap} {
      set pick $index
      set pick_gap $gap
    }
  }
  set inst [lindex $left $pick]
  lappend order $inst
  set current [dict get $places [string map {\\[ [ \\] ]} [$inst getName]]]
  set left [lreplace $left $pick $pick]
}
set after_si [$after findITerm SI]
set chain_net [$after_si getNet]
$after_si disconnect
set previous_net $chain_net
foreach inst $order {
  [$inst findITerm SI] connect $previous_net
  set previous_net [[$inst findITerm QN] getNet]
}
$after_si connect $previous_net
puts $record "stitched\tchain [lindex $chain 1]\tafter [$before getName]\t[llength $order] registers"

# Chain report of the ECO build
set report [open $out_dir/chains.txt w]
foreach line $chains {
  if {$line eq $chain} {
    set names {}
    foreach inst $order {
      lappend names [$inst getName]
    }
    set members [linsert $members $best_position+1 {*}$names]
    set line [list chain [lindex $chain 1] [lindex $chain 2] [llength $members] {*}$members]
  }
  puts $report $line
}
close $report

# Dead gates: what drove only the released D pins goes, cone by cone
proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}
set removed 0
set queue $released_d_nets
while {[llength $queue]} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [$net isSpecial] || [loads $net] > 0} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne ""} {
    set master [$driver getMaster]
    if {[$master isBlock] || [$driver isDoNotTouch] || [regexp {^(SDF|DFF|ICG|TIE)} [$master getName]]} continue
    set busy 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads [$iterm getNet]] > 0} {
        set busy 1
      }
    }
    if {$busy} continue
    foreach iterm [$driver getITerms] {
      set input_net [$iterm getNet]
      if {$input_net ne "NULL" && [$iterm isInputSignal] && ![$input_net isSpecial]} {
        lappend queue [$input_net getName]
      }
    }
    puts $record "removed\t[$driver getName]\t[$master getName]\t-"
    odb::dbInst_destroy $driver
    incr removed
  }
  odb::dbNet_destroy $net
}
puts "eco patch: [llength $added] cells added, $spare_count spares used, [llength $released_d_nets] registers reconnected, $removed cells removed"

# Legal places for the new cells alone: every other cell is locked meanwhile
global_connect
set statuses [dict create]
foreach inst [$block getInsts] {
  if {$inst in $added} continue
  set status [$inst getPlacementStatus]
  if {$status in {PLACED FIRM}} {
    dict set statuses [$inst getName] $status
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
set moved 0
foreach inst $added {
  set name [string map {\\[ [ \\] ]} [$inst getName]]
  set place [dict get $places $name]
  set gap [distance [inst_center $inst] $place]
  set moved [expr {max($moved, $gap)}]
}
puts "eco patch: new cells placed at most [format %.1f [expr {double($moved) / $dbu}]] um from their places"

# Wires of every net that the patch touched are routed anew
set touched [dict create]
set touched_insts [concat [dict values $instances] [list $after]]
foreach row $rows {
  if {[lindex $row 0] eq "reconnect"} {
    lappend touched_insts [find_inst [lindex $row 1]]
  }
}
foreach inst $touched_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts $record "rerouted\t[dict size $touched] nets\t-\t-"
close $record
puts "eco patch: [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt
detailed_route -output_drc $out_dir/drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_routing_layer -verbose 1

set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose
set antenna_violations [check_antennas -report_file $out_dir/antenna.rpt]
puts "antennas: $antenna_violations violations"
detailed_route -check_only -output_drc $out_dir/drc_final.rpt

write_db $out_dir/route.odb
write_def $out_dir/route.def

set extraction_rules $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $extraction_rules
write_spef $out_dir/route.spef
read_spef $out_dir/route.spef
set ::clock_tree_built 1
read_sdc constraints/$level/func.sdc
set_propagated_clock [all_clocks]
report_stage route $out_dir
