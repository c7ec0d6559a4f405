# Holds a placed level to the floorplan and scan targets of the requirements.
# Run from the project's root: LEVEL=fec_decoder DEF=.../place.def openroad -exit -no_init scripts/check_floorplan.tcl
# It prints one line a check and ends with the counts; any failure exits 1. A
# failing check that signoff/pending lists (floorplan/LEVEL:CHECK and a reason
# of three words or more) is printed OPEN instead, and a row under which
# nothing fails is a failure. PENDING names another list.

set level $::env(LEVEL)
set def_file $::env(DEF)
set require_chains [expr {[info exists ::env(REQUIRE_CHAINS)] && $::env(REQUIRE_CHAINS)}]

set passed 0
set failed 0
set opened 0
proc verdict {ok name text} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $text"
  } elseif {[dict exists $::pending $name]} {
    incr ::opened
    dict set ::pending $name 1
    puts "OPEN $name: $text (pending)"
  } else {
    incr ::failed
    puts "FAIL $name: $text"
  }
}

# Open items of this level
set pending_file [expr {[info exists ::env(PENDING)] ? $::env(PENDING) : "signoff/pending"}]
set pending [dict create]
set unreadable {}
if {[file exists $pending_file]} {
  set in [open $pending_file]
  foreach line [split [read $in] \n] {
    if {![string match floorplan/* $line]} continue
    if {[regexp {^floorplan/([^:\s]+):(\S+)\s+\S+\s+\S+\s+\S+} $line -> row_level row_check]} {
      if {$row_level eq $level} {
        dict set pending $row_check 0
      }
    } else {
      lappend unreadable [lindex $line 0]
    }
  }
  close $in
}
verdict [expr {[llength $unreadable] == 0}] pending_list "[llength $unreadable] rows without a level, check and reason of three words [lrange $unreadable 0 2]"

proc um {value} {
  ord::dbu_to_microns $value
}

# Targets
set utilization_target [dict create fec_decoder 0.64 fec_window 0.56]
set utilization_below 0.01
set utilization_above 0.05
set channel_limit 12.0
set keep_out 6.0
set chain_limit 1500
set chain_count [dict create fec_decoder 16 fec_window 12 fec_pool 5]
set legal_orientations {R0 MX MY R180}
set signal_layer_limit [dict create fec_decoder M6 fec_window M6 fec_pool M7]
set supply_layer_limit [dict create fec_decoder M6 fec_window M6 fec_pool M9]

# The flow's settings and views, then the design
source flow/settings.tcl
source flow/lefs.tcl
read_def $def_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]

proc layer_level {name} {
  [[ord::get_db_tech] findLayer $name] getRoutingLevel
}

# Routing layers
set limit [dict get $signal_layer_limit $level]
verdict [expr {$top_routing_layer eq $limit}] routing_setting "the flow routes signals up to $top_routing_layer, limit $limit"
set high_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [layer_level $limit]} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
verdict [expr {[llength $high_pins] == 0}] pin_layers "[llength $high_pins] pins above $limit [lrange $high_pins 0 4]"
set high_wires {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    set wire_limit [dict get $supply_layer_limit $level]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > [layer_level $wire_limit]} {
          lappend high_wires [$net getName]/[$layer getName]
        }
      }
    }
  } elseif {[$net getWire] ne "NULL"} {
    # The wire's layers, read by its decoder: each path, via and short
    # segment names the layer it lies on
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    for {set opcode [$decoder next]} {$opcode ne "END_DECODE"} {set opcode [$decoder next]} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > [layer_level $limit]} {
        lappend high_wires [$net getName]
        break
      }
    }
  }
}
set high_wires [lsort -unique $high_wires]
verdict [expr {[llength $high_wires] == 0}] wire_layers "[llength $high_wires] nets with wires above their limit [lrange $high_wires 0 4]"

# Macro orientation
set bad {}
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros
    if {[$inst getOrient] ni $legal_orientations} {
      lappend bad "[$inst getName] [$inst getOrient]"
    }
  }
}
verdict [expr {[llength $bad] == 0}] macro_orientation "$macros macros, [llength $bad] not in $legal_orientations [lrange $bad 0 3]"

# Utilization of a partition: cells, taps and macros over the core
if {[dict exists $utilization_target $level]} {
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set utilization [expr {$used / $core_area}]
  set target [dict get $utilization_target $level]
  verdict [expr {$utilization >= $target - $utilization_below && $utilization <= $target + $utilization_above}] utilization \
    [format "%.1f%%, target %.0f%% (%.0f points below to %.0f above, for repair buffers)" \
      [expr {100 * $utilization}] [expr {100 * $target}] [expr {100 * $utilization_below}] [expr {100 * $utilization_above}]]
}

# Pin sides
proc pin_side {bterm} {
  global die_width die_height
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x0 [um [$box xMin]]
  set x1 [um [$box xMax]]
  set y0 [um [$box yMin]]
  set y1 [um [$box yMax]]
  if {$y0 <= 0.001} { return south }
  if {$y1 >= $die_height - 0.001} { return north }
  if {$x0 <= 0.001} { return west }
  if {$x1 >= $die_width - 0.001} { return east }
  return inside
}
proc window_port {name} {
  regexp {\[(\d+)\]$} $name -> bit
  if {[string match *_data* $name]} { return [expr {$bit / 128}] }
  if {[string match *_scale* $name]} { return [expr {$bit / 4}] }
  return $bit
}
proc expected_side {level name} {
  switch $level {
    fec_decoder {
      return south
    }
    fec_window {
      if {[string match sv_* $name]} {
        return [expr {[window_port $name] < 4 ? "north" : "south"}]
      }
      foreach {pattern side} {ing_* west pass_valid west pass_port* west pass_slot* west pass_row* west
                              pass_mode west pass_scale* west pass_start* west pass_done* west rst_n west
                              egr_* east status_* east clk north scan_* south test_mode south} {
        if {[string match $pattern $name]} { return $side }
      }
    }
    fec_pool {
      foreach {pattern side} {in_* west out_* east scan_* south test_mode south clk north
                              sensor_clk west rst_n west sensor_rst_n west} {
        if {[string match $pattern $name]} { return $side }
      }
    }
  }
  return unknown
}
set bad {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signal_pins
  if {[llength [$bterm getBPins]] == 0} {
    lappend bad "[$bterm getName] unplaced"
    continue
  }
  set side [pin_side $bterm]
  set want [expected_side $level [$bterm getName]]
  if {$side ne $want} {
    lappend bad "[$bterm getName] $side, wants $want"
  }
}
verdict [expr {[llength $bad] == 0}] pin_sides "$signal_pins signal pins, [llength $bad] off their side [lrange $bad 0 3]"
if {$level eq "fec_pool"} {
  set clock_pin [$block findBTerm clk]
  set box [[lindex [$clock_pin getBPins] 0] getBBox]
  set offset [expr {abs(([um [$box xMin]] + [um [$box xMax]]) / 2 - $die_width / 2)}]
  verdict [expr {$offset <= $channel_limit}] clock_center [format "clk %.1f um from the north edge's center, at most %.0f" $offset $channel_limit]
}

# Channels between partitions: a gap between facing edges that is no wider
# than two channels is a channel and must keep the limit; wider gaps are rows
# of the top's logic.
if {$level eq "fec_pool"} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $partitions} {
      set box [$inst getBBox]
      lappend boxes [list [$inst getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  set channels {}
  set bad {}
  foreach a $boxes {
    foreach b $boxes {
      lassign $a name_a ax0 ay0 ax1 ay1
      lassign $b name_b bx0 by0 bx1 by1
      if {[string compare $name_a $name_b] >= 0} continue
      set gap {}
      if {min($ay1, $by1) - max($ay0, $by0) > 0} {
        set gap [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
      } elseif {min($ax1, $bx1) - max($ax0, $bx0) > 0} {
        set gap [expr {max($by0 - $ay1, $ay0 - $by1)}]
      }
      if {$gap ne "" && $gap <= 2 * $channel_limit} {
        lappend channels [format "%s-%s %.2f" $name_a $name_b $gap]
        if {$gap > $channel_limit + 0.001 || $gap < 0} {
          lappend bad [format "%s-%s %.2f" $name_a $name_b $gap]
        }
      }
    }
  }
  verdict [expr {[llength $bad] == 0 && [llength $boxes] == 5}] channels \
    "[llength $boxes] partitions, channels [join $channels {, }], over $channel_limit um: [llength $bad]"
}

# Partition pins on the top's tracks, and each stream net straight across its
# channel: a decoder pin and the window pin that it meets share one x
if {$level eq "fec_pool"} {
  set tracks {M3 {0.009 0.036} M4 {0.012 0.048} M5 {0.015 0.048} M6 {0.016 0.064}}
  set off_track {}
  set crooked {}
  set straight 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $partitions} continue
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set box [$iterm getBBox]
      set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
      lassign [dict get $tracks [$layer getName]] offset pitch
      set vertical [expr {[$layer getName] in {M3 M5}}]
      set center [expr {$vertical ? ([um [$box xMin]] + [um [$box xMax]]) / 2 : ([um [$box yMin]] + [um [$box yMax]]) / 2}]
      set steps [expr {($center - $offset) / $pitch}]
      if {abs($steps - round($steps)) > 0.01} {
        lappend off_track "[$inst getName]/[$mterm getName] [$layer getName] $center"
      }
    }
  }
  foreach net [$block getNets] {
    set pins [lmap iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] ni $partitions} continue
      set iterm
    }]
    if {[llength $pins] != 2 || [llength [$net getITerms]] != 2} continue
    set names [lmap iterm $pins {[[$iterm getInst] getMaster] getName}]
    if {[lsort $names] ne {fec_decoder fec_window}} continue
    set centers [lmap iterm $pins {
      set box [$iterm getBBox]
      expr {([um [$box xMin]] + [um [$box xMax]]) / 2}
    }]
    if {abs([lindex $centers 0] - [lindex $centers 1]) > 0.001} {
      lappend crooked "[$net getName] [lindex $centers 0] [lindex $centers 1]"
    } else {
      incr straight
    }
  }
  verdict [expr {[llength $off_track] == 0}] partition_pins_on_tracks "[llength $off_track] partition pins off the top's tracks [lrange $off_track 0 2]"
  verdict [expr {[llength $crooked] == 0 && $straight > 0}] straight_crossings "$straight decoder-window nets cross straight, [llength $crooked] do not [lrange $crooked 0 2]"
}

# Sensor keep-out: no cell, a placement blockage and routing blockages on M1 to M5
if {$level eq "fec_pool"} {
  set sensor {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "thermal_sensor"} {
      lappend sensor $inst
    }
  }
  if {[llength $sensor] != 1} {
    verdict 0 keep_out "[llength $sensor] sensor macros"
  } else {
    set box [[lindex $sensor 0] getBBox]
    set x0 [expr {[um [$box xMin]] - $keep_out}]
    set y0 [expr {[um [$box yMin]] - $keep_out}]
    set x1 [expr {[um [$box xMax]] + $keep_out}]
    set y1 [expr {[um [$box yMax]] + $keep_out}]
    set inside {}
    foreach inst [$block getInsts] {
      if {$inst eq [lindex $sensor 0] || ![$inst isPlaced]} continue
      set cell [$inst getBBox]
      if {[um [$cell xMax]] > $x0 + 0.001 && [um [$cell xMin]] < $x1 - 0.001 &&
          [um [$cell yMax]] > $y0 + 0.001 && [um [$cell yMin]] < $y1 - 0.001} {
        lappend inside [$inst getName]
      }
    }
    verdict [expr {[llength $inside] == 0}] keep_out_cells \
      [format "%d cells within %.0f um of the sensor %s" [llength $inside] $keep_out [lrange $inside 0 3]]
    proc covers {box x0 y0 x1 y1} {
      expr {[um [$box xMin]] <= $x0 + 0.001 && [um [$box yMin]] <= $y0 + 0.001 &&
            [um [$box xMax]] >= $x1 - 0.001 && [um [$box yMax]] >= $y1 - 0.001}
    }
    set placement_blocked 0
    foreach blockage [$block getBlockages] {
      if {[covers [$blockage getBBox] $x0 $y0 $x1 $y1]} { set placement_blocked 1 }
    }
    verdict $placement_blocked keep_out_placement "a placement blockage covers the sensor and its halo"
    set missing {}
    foreach layer {M1 M2 M3 M4 M5} {
      set found 0
      foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer && [covers $box $x0 $y0 $x1 $y1]} {
          set found 1
        }
      }
      if {!$found} { lappend missing $layer }
    }
    verdict [expr {[llength $missing] == 0}] keep_out_routing "routing blockages over the sensor and its halo, missing on: $missing"
  }
}

# Scan flops: every flop has a scan twin but those with an asynchronous reset
set plain {}
set scan_flops 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name]} {
    incr scan_flops
  } elseif {[regexp {^(DFF|ASYNC_DFF)} $name] && ![string match DFFASRHQN* $name]} {
    lappend plain "[$inst getName] $name"
  }
}
verdict [expr {[llength $plain] == 0}] scan_flops "$scan_flops scan flops, [llength $plain] plain flops [lrange $plain 0 2]"

# Chains, once stitched: from each scan_in through buffers and SI pins to scan_out
# Clock port behind a flop: through buffers, inverters and clock gates
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} { set next [$iterm getNet] }
    }
    set net $next
  }
  return ""
}

# The scan flop whose SI the net reaches, through buffers and inverters
proc scan_successor {net depth} {
  if {$depth > 64} { return "" }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} { return $inst }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          set found [scan_successor [$out getNet] [expr {$depth + 1}]]
          if {$found ne ""} { return $found }
        }
      }
    }
  }
  return ""
}
proc follow_chain {start_net} {
  set flops {}
  set clocks {}
  set net $start_net
  set seen [dict create]
  while {$net ne "NULL"} {
    set inst [scan_successor $net 0]
    if {$inst eq "" || [dict exists $seen [$inst getName]]} break
    dict set seen [$inst getName] 1
    lappend flops [$inst getName]
    lappend clocks [clock_source $inst]
    set net [[$inst findITerm QN] getNet]
  }
  list $flops [lsort -unique $clocks]
}
set inputs [lsort -dictionary [lsearch -all -inline [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
set stitched 0
set bad {}
set lengths {}
foreach name $inputs {
  lassign [follow_chain [[$block findBTerm $name] getNet]] flops clocks
  if {[llength $flops] == 0} continue
  incr stitched
  lappend lengths [llength $flops]
  if {[llength $flops] > $chain_limit} { lappend bad "$name [llength $flops] flops" }
  if {[llength $clocks] > 1} { lappend bad "$name on clocks $clocks" }
}
set want [dict get $chain_count $level]
if {$stitched == 0 && !$require_chains} {
  puts "NOTE chains: none stitched yet, chain limits not checked"
} else {
  verdict [expr {$stitched == $want && [llength $bad] == 0}] chains \
    "$stitched of $want chains stitched, lengths $lengths, at most $chain_limit: [lrange $bad 0 3]"
}

dict for {name used} $pending {
  if {!$used} {
    incr failed
    puts "FAIL pending_row: floorplan/$level:$name lists a check that does not fail, remove the row"
  }
}

puts "$passed passed, $opened open, $failed failed"
exit [expr {$failed > 0}]
