# Pin plans shared by the levels

# Decoder partition pins in order from the east end of its south edge: clock,
# reset and scan next to the corner, then each Chase decoder's stream pins
# with read and write-back bits of one lane side by side. The last decoder,
# whose logic lies under the field, comes first, so that the nets of the
# west decoders leave the field westward without crossing the pins of the
# others.
proc decoder_pin_order {decoder_count scan_bits} {
  set order {clk rst_n scan_en test_mode}
  for {set bit 0} {$bit < $scan_bits} {incr bit} {
    lappend order "scan_in\[$bit\]" "scan_out\[$bit\]"
  }
  for {set decoder [expr {$decoder_count - 1}]} {$decoder >= 0} {incr decoder -1} {
    foreach name {sv_rd_valid sv_rd_last sv_wb_valid sv_wb_last sv_wb_ready} {
      lappend order "$name\[$decoder\]"
    }
    for {set bit 0} {$bit < 4} {incr bit} {
      lappend order "sv_rd_scale\[[expr {4 * $decoder + $bit}]\]"
    }
    for {set bit 0} {$bit < 128} {incr bit} {
      lappend order "sv_rd_data\[[expr {128 * $decoder + $bit}]\]"
      lappend order "sv_wb_data\[[expr {128 * $decoder + $bit}]\]"
    }
  }
  return $order
}

# Layer and x of the decoder pin at this place in the order, in the
# partition's own frame. Pins alternate between M3 and M5, two every 0.144 um,
# each on its layer's track (M3 at 0.009 + k 0.036, M5 at 0.015 + k 0.048).
proc decoder_pin_site {index east_end} {
  set step 0.144
  if {$index % 2 == 0} {
    set x [expr {$east_end - ($index / 2) * $step}]
    return [list M3 [expr {0.009 + 0.036 * round(($x - 0.009) / 0.036)}]]
  }
  set x [expr {$east_end - 0.072 - ($index / 2) * $step}]
  return [list M5 [expr {0.015 + 0.048 * round(($x - 0.015) / 0.048)}]]
}

# Spreads pins evenly over a stretch of one die edge, alternating between the
# two layers that run across that edge.
proc place_edge_pins {names edge from to} {
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set width [ord::dbu_to_microns [$die xMax]]
  set height [ord::dbu_to_microns [$die yMax]]
  if {$edge in {north south}} {
    set layers {M3 M5}
    set pitches {0.036 0.048}
    set offsets {0.009 0.015}
  } else {
    set layers {M4 M6}
    set pitches {0.048 0.064}
    set offsets {0.012 0.016}
  }
  set step [expr {($to - $from) / double(max($count, 2) - 1)}]
  set index 0
  foreach name $names {
    set layer_index [expr {$index % 2}]
    set pitch [lindex $pitches $layer_index]
    set offset [lindex $offsets $layer_index]
    set along [expr {$from + $index * $step}]
    set along [expr {$offset + $pitch * round(($along - $offset) / $pitch)}]
    switch $edge {
      north {set location [list $along $height]}
      south {set location [list $along 0]}
      west {set location [list 0 $along]}
      east {set location [list $width $along]}
    }
    place_pin -pin_name $name -layer [lindex $layers $layer_index] -location $location -force_to_die_boundary
    incr index
  }
}
