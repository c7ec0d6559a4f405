# Sensor supplies above M7, drawn as special wires: VDD_SENSOR rises from its
# M7 straps on one M8 and one M9 strap over the macro, in the gap that the
# VDD mesh leaves there, to its own bump at their crossing; the sensor's VSS
# straps run on north to the VSS strap of M8 that passes beside the macro.
# Needs sensor_box, sensor_bump_x, sensor_bump_y, vss_north and mesh_width
# (pdn_top.tcl).

set tech [ord::get_db_tech]
set layer_m7 [$tech findLayer M7]
set layer_m8 [$tech findLayer M8]
set layer_m9 [$tech findLayer M9]
set via_78 [$tech findVia VIA78]
set via_89 [$tech findVia VIA89]
set half_mesh [ord::microns_to_dbu [expr {$mesh_width / 2}]]

# Cut arrays at the pitches that the deck accepts (V7 0.078 um, V8 0.114 um)
proc via_array {swire via x0 y0 x1 y1 pitch} {
  set step [ord::microns_to_dbu $pitch]
  set edge [ord::microns_to_dbu 0.06]
  for {set x [expr {$x0 + $edge}]} {$x <= $x1 - $edge} {incr x $step} {
    for {set y [expr {$y0 + $edge}]} {$y <= $y1 - $edge} {incr y $step} {
      odb::dbSBox_create $swire $via $x $y STRIPE
    }
  }
}

proc m7_straps {net box} {
  set found {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getTechLayer] ne $::layer_m7} continue
      # Straps of the macro's own grid only, not the core's beyond the keep-out
      if {[$sbox xMin] >= [$box xMin] && [$sbox xMax] <= [$box xMax]
          && [$sbox yMin] >= [$box yMin] - 1000 && [$sbox yMax] <= [$box yMax] + 1000} {
        lappend found $sbox
      }
    }
  }
  return $found
}

set sensor_net [$block findNet VDD_SENSOR]
set ground_net [$block findNet VSS]
set sensor_wire [odb::dbSWire_create $sensor_net ROUTED]
set ground_wire [odb::dbSWire_create $ground_net ROUTED]
set inset [ord::microns_to_dbu 0.3]

# VDD_SENSOR: M8 strap across the macro, M9 strap along it, and the bump's
# landing at their crossing
set bump_x [ord::microns_to_dbu $sensor_bump_x]
set bump_y [ord::microns_to_dbu $sensor_bump_y]
set m8_y0 [expr {$bump_y - $half_mesh}]
set m8_y1 [expr {$bump_y + $half_mesh}]
odb::dbSBox_create $sensor_wire $layer_m8 [expr {[$sensor_box xMin] + $inset}] $m8_y0 \
  [expr {[$sensor_box xMax] - $inset}] $m8_y1 STRIPE
odb::dbSBox_create $sensor_wire $layer_m9 [expr {$bump_x - $half_mesh}] [expr {[$sensor_box yMin] + $inset}] \
  [expr {$bump_x + $half_mesh}] [expr {[$sensor_box yMax] - $inset}] STRIPE
via_array $sensor_wire $via_89 [expr {$bump_x - $half_mesh}] $m8_y0 [expr {$bump_x + $half_mesh}] $m8_y1 0.114
set joined 0
foreach strap [m7_straps $sensor_net $sensor_box] {
  via_array $sensor_wire $via_78 [$strap xMin] $m8_y0 [$strap xMax] $m8_y1 0.078
  incr joined
}

# VSS: each strap of the macro runs on to the mesh strap north of it
set vss_y0 [expr {[ord::microns_to_dbu $vss_north] - $half_mesh}]
set vss_y1 [expr {[ord::microns_to_dbu $vss_north] + $half_mesh}]
set extended 0
foreach strap [m7_straps $ground_net $sensor_box] {
  odb::dbSBox_create $ground_wire $layer_m7 [$strap xMin] [$strap yMax] [$strap xMax] $vss_y1 STRIPE
  via_array $ground_wire $via_78 [$strap xMin] $vss_y0 [$strap xMax] $vss_y1 0.078
  incr extended
}
if {$joined == 0 || $extended == 0} {
  error "sensor supply: $joined VDD_SENSOR and $extended VSS straps of M7 found over the sensor"
}
puts [format "sensor supply: bump at (%.2f, %.2f) um, %d VDD_SENSOR straps joined to its M8, %d VSS straps run to M8" $sensor_bump_x $sensor_bump_y $joined $extended]
