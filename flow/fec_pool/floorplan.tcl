# Top outline: partitions, sensor with its keep-out, pins

set block [ord::get_db_block]

source flow/fec_pool/outline.tcl
source flow/pins.tcl

# Outline. Decoder partitions fill the corners and the window the middle row,
# with the top's own logic west and east of it. A 12 um channel parts the
# south decoders from the window, and the top band the window from the north
# decoders. The height follows from the partitions' abstracts.
set decoder_master [[ord::get_db] findMaster fec_decoder]
set window_master [[ord::get_db] findMaster fec_window]
set decoder_height [ord::dbu_to_microns [$decoder_master getHeight]]
set window_height [ord::dbu_to_microns [$window_master getHeight]]
set window_width [ord::dbu_to_microns [$window_master getWidth]]
set window_x [window_origin_x $window_width]
if {$window_x < $edge_margin || $window_x + $window_width > $pool_width - $edge_margin} {
  error [format "floorplan: the window abstract is %.1f um wide, more than the middle row holds" $window_width]
}
if {abs([ord::dbu_to_microns [$decoder_master getWidth]] - $decoder_width) > 0.001} {
  error "floorplan: the decoder abstract is [ord::dbu_to_microns [$decoder_master getWidth]] um wide, the columns want $decoder_width"
}

# Rows snap down so that no channel is wider than planned. The window's
# origin sits on the 0.192 um grid of the M4 and M6 tracks, whose pins it has
# on its west and east edges.
set south_row_y $edge_margin
set window_y [expr {0.192 * floor(($south_row_y + $decoder_height + $channel_width) / 0.192)}]
set north_row_y [expr {0.27 * floor(($window_y + $window_height + $top_band) / 0.27)}]
set die_height [expr {0.27 * ceil(($north_row_y + $decoder_height + $edge_margin) / 0.27)}]
set die_width $pool_width
set margin 1.08
puts [format "floorplan: die %.3f x %.3f um (%.2f:1)" $die_width $die_height [expr {$die_width / $die_height}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source flow/tracks.tcl

# Partitions
dict for {decoder where} $decoder_place {
  lassign $where column orientation
  set x [expr {$column eq "west" ? $west_column_x : $east_column_x}]
  set y [expr {$decoder < 2 ? $north_row_y : $south_row_y}]
  place_macro -macro_name u_decoder_$decoder -orientation $orientation -location [list $x $y] -exact
}
place_macro -macro_name u_window -orientation R0 -location [list $window_x $window_y] -exact

# Thermal sensor at a third of the width, centered in the top band (the
# window takes the middle third of the middle row), with its pins on the
# top's M6 tracks
set sensor [$block findInst u_sensor]
set sensor_size [ord::dbu_to_microns [[$sensor getMaster] getWidth]]
set band_y [expr {($window_y + $window_height + $north_row_y) / 2}]
set sensor_x [expr {0.144 * round(($die_width / 3 - $sensor_size / 2) / 0.144)}]
set sensor_y [expr {0.192 * round(($band_y - $sensor_size / 2) / 0.192)}]
place_macro -macro_name u_sensor -orientation R0 -location [list $sensor_x $sensor_y] -exact

# Keep-out of 6 um round the sensor: no rows, no cells, and no routing on
# M1 to M5 over the macro and its halo
set keep_out 6.0
set keep_x0 [expr {$sensor_x - $keep_out}]
set keep_y0 [expr {$sensor_y - $keep_out}]
set keep_x1 [expr {$sensor_x + $sensor_size + $keep_out}]
set keep_y1 [expr {$sensor_y + $sensor_size + $keep_out}]
create_blockage -region [list $keep_x0 $keep_y0 $keep_x1 $keep_y1]
foreach layer {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [ord::microns_to_dbu $keep_x0] [ord::microns_to_dbu $keep_y0] \
    [ord::microns_to_dbu $keep_x1] [ord::microns_to_dbu $keep_y1]
}

# Pin fields. Each decoder's buses cross to the window straight on M3 and M5
# over its pin field, where the grid lays no M5 strap, so the rails there run
# over 40 um between straps. The stretch gets no rows, so that no top cells
# are placed there, because a cluster of them drew 17 mV of drop on those
# rails alone.
set window_box [[$block findInst u_window] getBBox]
set pin_fields {}
foreach decoder {0 1 2 3} {
  set inst [$block findInst u_decoder_$decoder]
  set box [$inst getBBox]
  set field_x0 [$box xMax]
  set field_x1 [$box xMin]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    set field_x0 [expr {min($field_x0, [$pin xMin])}]
    set field_x1 [expr {max($field_x1, [$pin xMax])}]
  }
  if {[$box yMin] > [$window_box yMax]} {
    set gap_y0 [$window_box yMax]
    set gap_y1 [$box yMin]
  } else {
    set gap_y0 [$box yMax]
    set gap_y1 [$window_box yMin]
  }
  set margin [ord::microns_to_dbu 1.0]
  set field [list [expr {$field_x0 - $margin}] $gap_y0 [expr {$field_x1 + $margin}] $gap_y1]
  lappend pin_fields $field
}

# Top logic by its data flow. Ingress, configuration, reset and the sensor
# interface take the ports on the west edge and feed the window's ingress
# pins, so they are fenced west of the window, with the band west of the
# keep-out. The dispatcher and the egress stage stay free: the dispatcher
# settles east of the keep-out by the hub, between the window's pass pins
# and the egress stage, and the egress stage east of the window. Without the
# fence the placer split the dispatcher round the keep-out, and about 580
# nets crossed the band there, over 400 of them on M6 over the sensor.
set sides [dict create \
  west {^(u_ingress|u_config|u_reset|u_sensor_core|u_sensor_side)\.|^g_ingress_stage} \
  dispatcher {^u_dispatcher\.|^pass_(start|done)_q} \
  egress {^(u_egress|u_egress_stage)\.|^(late_writes|turnaround)_q}]
set logic_y0 [expr {$south_row_y + $decoder_height}]
set west_boxes [list \
  [list 1.08 $logic_y0 $window_x $north_row_y] \
  [list $window_x [expr {$window_y + $window_height}] $keep_x0 $north_row_y]]

# The netlist is flat, so only registers, clock gates and synchronizers
# keep their module's name. Each gate joins the side that reaches it first,
# breadth first from all sides at once, so that the fence takes the west
# logic whole. Clock, reset and scan enable nets join everything and are
# not followed.
proc logic_neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 32} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && ![[$other_inst getMaster] isBlock]} {
        lappend found $other_inst
      }
    }
  }
  return $found
}
array unset logic_side
set frontiers {}
dict for {side pattern} $sides {
  set frontier {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      set logic_side([$inst getName]) $side
      lappend frontier $inst
    }
  }
  dict set frontiers $side $frontier
}
while {[llength [concat {*}[dict values $frontiers]]]} {
  foreach side [dict keys $frontiers] {
    set next {}
    foreach inst [dict get $frontiers $side] {
      foreach other [logic_neighbours $inst] {
        if {![info exists logic_side([$other getName])]} {
          set logic_side([$other getName]) $side
          lappend next $other
        }
      }
    }
    dict set frontiers $side $next
  }
}

# Fence. The placer keeps every other cell out of it as well, so the cells
# that it adds for timing would stay outside, and the fence must hold the
# west logic whole. The tree builder keeps its buffers out of it too, which
# left the leaf buffers of the west registers outside and their clock pins
# at up to 81 ps of slew, so the placement stage removes the fence once the
# cells are legal.
set region [odb::dbRegion_create $block west_logic]
$region setRegionType INCLUSIVE
foreach box $west_boxes {
  odb::dbBox_create $region {*}[lmap coordinate $box {ord::microns_to_dbu $coordinate}]
}
set group [odb::dbGroup_create $region west_logic]
foreach {name side} [array get logic_side] {
  if {$side eq "west"} {
    $group addInst [$block findInst $name]
  }
}
set counts [lmap side [dict keys $sides] {
  format "%s %d" $side [llength [lsearch -exact -all [array get logic_side] $side]]
}]
puts "floorplan: fence west_logic holds [llength [$group getInsts]] cells; cells by side: [join $counts {, }]"
if {[llength [$group getInsts]] == 0} {
  error "floorplan: no cell of the west logic found for its fence"
}

# Rows through the keep-out and the pin fields are split round them, before
# the taps go in
set site_width 0.054
proc split_rows {x0 y0 x1 y1 {end_gap 0.0}} {
  set block [ord::get_db_block]
  set site_width $::site_width
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_x0 [ord::dbu_to_microns [$box xMin]]
    set row_y0 [ord::dbu_to_microns [$box yMin]]
    set row_x1 [ord::dbu_to_microns [$box xMax]]
    set row_y1 [ord::dbu_to_microns [$box yMax]]
    if {$row_y1 <= $y0 || $row_y0 >= $y1 || $row_x1 <= $x0 || $row_x0 >= $x1} continue
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    set west_sites [expr {int(floor(($x0 - $end_gap - $row_x0) / $site_width))}]
    set east_x [expr {$row_x0 + $site_width * ceil(($x1 + $end_gap - $row_x0) / $site_width)}]
    set east_sites [expr {int(floor(($row_x1 - $east_x) / $site_width))}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site [ord::microns_to_dbu $row_x0] [ord::microns_to_dbu $row_y0] \
        $orient HORIZONTAL $west_sites [ord::microns_to_dbu $site_width]
    }
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site [ord::microns_to_dbu $east_x] [ord::microns_to_dbu $row_y0] \
        $orient HORIZONTAL $east_sites [ord::microns_to_dbu $site_width]
    }
  }
}
# The router takes the keep-out's M1 and M2 blockage for metal. The top edge
# falls 6 nm above a row edge, so the rail there runs along the blockage's
# corner, and a rail end at the blockage breaks the M2 end-of-line keep-out
# (0.031 um ahead of the end). The rows therefore stop that far short of it.
split_rows $keep_x0 $keep_y0 $keep_x1 $keep_y1 0.031
foreach field $pin_fields {
  split_rows {*}[lmap coordinate $field {ord::dbu_to_microns $coordinate}]
}

# Pins. Ingress enters on the west edge of the middle row and egress leaves
# on its east edge; scan sits at the south end of the center channel and the
# core clock at its north end. The sensor clock and both resets enter on the
# west edge of the top band, level with the sensor.
set center_channel $center_x
set ingress {}
set egress {}
set scan {scan_en test_mode}
foreach bterm [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
  if {[string match in_* $bterm]} { lappend ingress $bterm }
  if {[string match out_* $bterm]} { lappend egress $bterm }
  if {[string match scan_in* $bterm] || [string match scan_out* $bterm]} { lappend scan $bterm }
}
set row_low [expr {$window_y + 2}]
set row_high [expr {$window_y + $window_height - 2}]
place_edge_pins $ingress west $row_low $row_high
place_edge_pins {sensor_clk sensor_rst_n rst_n} west [expr {$band_y - 2}] [expr {$band_y + 2}]
place_edge_pins $egress east $row_low $row_high
place_edge_pins $scan south [expr {$center_channel - 5.5}] [expr {$center_channel + 5.5}]
place_edge_pins {clk} north $center_channel $center_channel
