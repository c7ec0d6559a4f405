# Window partition outline, banks and pins

set block [ord::get_db_block]

source flow/fec_pool/outline.tcl
source flow/pins.tcl

# Outline. The height is one row of the top. The width was sized from the
# cell area of the first synthesis, scan flops in, at 56% utilization on the
# 0.432 um grid of sites and pin tracks, and is frozen since RTL freeze, so
# later RTL changes move the utilization and not the outline.
set die_width 221.184
set die_height $window_height
set margin 1.08

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($die_width - 2 * $margin) * ($die_height - 2 * $margin)}]
puts [format "floorplan: cells %.1f um2, banks %.1f um2, die %.3f x %.3f um, %.1f%% of the core" \
  $cell_area $macro_area $die_width $die_height [expr {100 * ($cell_area + $macro_area) / $core_area}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source flow/tracks.tcl

# Banks. Four groups of four, two at each end, with the hub of crossbars,
# arbiters and sequencers between them under the decoders' pin fields. A
# group has two columns, each with one bank against the north edge and one
# against the south edge; the west column is mirrored (MY) so that both pin
# edges (M4, west in R0) face the 11 um channel between the columns, and the
# rows between the two banks of a column stay free for the buses to the hub.
set banks [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
  $inst getName
}]]
if {[llength $banks] != 16} {
  error "floorplan: [llength $banks] banks, expected 16"
}
set bank_master [[ord::get_db] findMaster fakeregfile_64x64]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set bank_halo 1.0
set group_channel 11.0
set group_width [expr {2 * $bank_width + $group_channel + 2 * $bank_halo}]
set group_x [list $margin [expr {$margin + $group_width}] \
  [expr {$die_width - $margin - 2 * $group_width}] [expr {$die_width - $margin - $group_width}]]
set rows [list [expr {$die_height - $margin - $bank_height}] $margin]
set index 0
foreach name $banks {
  set group [expr {$index / 4}]
  set column [expr {($index / 2) % 2}]
  set y [lindex $rows [expr {$index % 2}]]
  if {$column == 0} {
    set x [expr {[lindex $group_x $group] + $bank_halo}]
    set orientation MY
  } else {
    set x [expr {[lindex $group_x $group] + $bank_halo + $bank_width + $group_channel}]
    set orientation R0
  }
  set x [expr {0.054 * round($x / 0.054)}]
  place_macro -macro_name $name -orientation $orientation -location [list $x $y]
  incr index
}

# Stream pins face the decoder partitions: ports 0 to 3 on the north edge
# under decoders 0 and 1, ports 4 to 7 on the south edge over decoders 2 and
# 3, each at the x of the decoder pin that it meets across the band or the
# channel.
set window_x [window_origin_x $die_width]
set decoder_ports 2
set decoder_order [decoder_pin_order $decoder_ports 16]
set placed {}
dict for {decoder where} $decoder_place {
  lassign $where column orientation
  set edge [expr {$decoder < 2 ? "north" : "south"}]
  set y [expr {$edge eq "north" ? $die_height : 0}]
  set index 0
  foreach name $decoder_order {
    lassign [decoder_pin_site $index $decoder_pin_end] layer local_x
    incr index
    if {![regexp {^(sv_\w+)\[(\d+)\]$} $name -> field bit]} continue
    set width [dict get {sv_rd_valid 1 sv_rd_last 1 sv_wb_valid 1 sv_wb_last 1 sv_wb_ready 1
                         sv_rd_scale 4 sv_rd_data 128 sv_wb_data 128} $field]
    set port [expr {$decoder_ports * $decoder + $bit / $width}]
    set window_name "$field\[[expr {$width * $port + $bit % $width}]\]"
    if {$column eq "west"} {
      set x [expr {$west_column_x + $local_x - $window_x}]
    } else {
      set x [expr {$east_column_far_edge - $local_x - $window_x}]
    }
    place_pin -pin_name $window_name -layer $layer -location [list $x $y] -force_to_die_boundary
    lappend placed $window_name
  }
}

# Clock at the north end of the top's center channel, scan at its south end
set center_channel [expr {$center_x - $window_x}]
place_edge_pins {clk} north $center_channel $center_channel
set scan_pins [list scan_en test_mode]
foreach direction {in out} {
  for {set bit 0} {$bit < 12} {incr bit} {
    lappend scan_pins "scan_$direction\[$bit\]"
  }
}
place_edge_pins $scan_pins south [expr {$center_channel - 4}] [expr {$center_channel + 4}]

# Ingress, pass commands and reset from the top's logic to the west; egress
# and status to the egress stage in the east
set west_pins {}
set east_pins {}
foreach bterm [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
  if {$bterm in $placed || $bterm in $scan_pins || $bterm in {clk VDD VSS}} continue
  if {[regexp {^(ing_|pass_|rst_n)} $bterm]} {
    lappend west_pins $bterm
  } elseif {[regexp {^(egr_|status_)} $bterm]} {
    lappend east_pins $bterm
  } else {
    error "floorplan: no side for pin $bterm"
  }
}
place_edge_pins $west_pins west [expr {$margin + 2}] [expr {$die_height - $margin - 2}]
place_edge_pins $east_pins east [expr {$margin + 2}] [expr {$die_height - $margin - 2}]
