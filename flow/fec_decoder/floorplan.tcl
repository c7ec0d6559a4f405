# Decoder partition outline, banks and pins

set block [ord::get_db_block]

source flow/fec_pool/outline.tcl
source flow/pins.tcl

# Outline. The width fills one column of the top on the 0.432 um grid of
# sites and pin tracks. The height was sized from the cell area of the first
# synthesis, scan flops in, at 64% utilization, and is frozen since RTL
# freeze, so later RTL changes move the utilization and not the outline.
set die_width $decoder_width
set die_height 83.7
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

# Banks. Each Chase decoder owns the two banks of its soft-value buffer. They
# stand back to back against the north edge above the middle of that
# decoder's half, pin edges outward, so its input and output stages sit
# on both sides of the pair.
set bank_gap 2.16
set decoders [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    if {![regexp {^(.*)\.u_[^.]+\.u_macro$} [$inst getName] -> owner]} {
      error "floorplan: bank [$inst getName] sits in no buffer wrapper"
    }
    dict lappend decoders $owner $inst
  }
}
set decoder_count [dict size $decoders]
set index 0
foreach owner [lsort -dictionary [dict keys $decoders]] {
  set banks [lsort -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} [dict get $decoders $owner]]
  if {[llength $banks] != 2} {
    error "floorplan: $owner has [llength $banks] banks, expected 2"
  }
  set bank_width [ord::dbu_to_microns [[[lindex $banks 0] getMaster] getWidth]]
  set bank_height [ord::dbu_to_microns [[[lindex $banks 0] getMaster] getHeight]]
  set center [expr {$die_width * (2 * $index + 1) / (2.0 * $decoder_count)}]
  set top [expr {$die_height - $margin - $bank_height}]
  place_macro -macro_name [[lindex $banks 0] getName] -orientation R0 \
    -location [list [expr {$center - $bank_gap / 2 - $bank_width}] $top]
  place_macro -macro_name [[lindex $banks 1] getName] -orientation MY \
    -location [list [expr {$center + $bank_gap / 2}] $top]
  incr index
}

# Pins. Every pin sits on the south edge, the one that faces the window in
# the top's R0 copy, in the order of flow/pins.tcl from the east end.
set scan_bits [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
set order [decoder_pin_order $decoder_count $scan_bits]
if {[llength $order] != [llength [$block getBTerms]]} {
  error "floorplan: [llength $order] pins in the plan, [llength [$block getBTerms]] ports"
}
set index 0
foreach name $order {
  lassign [decoder_pin_site $index $decoder_pin_end] layer x
  place_pin -pin_name $name -layer $layer -location [list $x 0] -force_to_die_boundary
  incr index
}
