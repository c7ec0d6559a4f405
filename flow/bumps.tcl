# Bumps of the top for the static drop. They stand on a 40 um checkerboard,
# VDD from 10 um inside the core and VSS 20 um on in both directions (the
# mesh of pdn_top.tcl), each where its rail's M8 and M9 straps cross; the
# sensor's bump takes the VDD site over the macro. A bump's pad is 16 um
# across, so each feeds the M9 strap under its center at five points over
# that length. Writes the list as the [power] sources of the sign-off
# configuration.

proc strap_centers {net layer vertical} {
  set centers {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne $layer} continue
      if {$vertical && [$sbox getDX] < [ord::microns_to_dbu 1.0]} continue
      if {!$vertical && [$sbox getDY] < [ord::microns_to_dbu 1.0]} continue
      lappend centers [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
    }
  }
  return $centers
}

proc write_bumps {path} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set pitch [ord::microns_to_dbu 40.0]
  set out [open $path w]
  puts $out "# Bumps of fec_pool: M9 feed points (um), five on each 16 um pad"
  set counts {}
  foreach {name offset} {VDD 10.0 VSS 30.0 VDD_SENSOR 10.0} {
    set net [$block findNet $name]
    set site_x0 [expr {[$core xMin] + [ord::microns_to_dbu $offset]}]
    set site_y0 [expr {[$core yMin] + [ord::microns_to_dbu $offset]}]
    set points {}
    set bumps 0
    foreach m9 [strap_centers $net M9 1] {
      lassign $m9 x0 y0 x1 y1
      set x [expr {($x0 + $x1) / 2}]
      if {($x - $site_x0) % $pitch != 0} continue
      foreach m8 [strap_centers $net M8 0] {
        lassign $m8 mx0 my0 mx1 my1
        set y [expr {($my0 + $my1) / 2}]
        if {($y - $site_y0) % $pitch != 0} continue
        if {$x < $mx0 || $x > $mx1 || $y < $y0 || $y > $y1} continue
        incr bumps
        foreach along {-8.0 -4.0 0.0 4.0 8.0} {
          set point_y [expr {$y + [ord::microns_to_dbu $along]}]
          if {$point_y < $y0 || $point_y > $y1} continue
          lappend points [format {["M9", %.3f, %.3f]} [ord::dbu_to_microns $x] [ord::dbu_to_microns $point_y]]
        }
      }
    }
    if {$bumps == 0} {
      close $out
      error "bumps: no bump site on a crossing of M8 and M9 straps of $name"
    }
    puts $out "sources.$name = \[[join $points {, }]\]"
    lappend counts "$name $bumps"
  }
  close $out
  puts "bumps: [join $counts {, }]"
}
