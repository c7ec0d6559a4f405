# Power grid of the top: the partitions' grid (M1, M2 rails, M5, M6 straps)
# for the top's own cells, M7 straps over everything but the sensor, and a
# dense M8 and M9 mesh under the bumps. The sensor's VDD_SENSOR has its own
# straps over the macro and never meets VDD; VSS is shared.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_SENSOR -inst_pattern {^u_sensor$} -pin_pattern {^VDD_SENSOR$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SENSOR

# The core grid is built first, while M6 and M7 are blocked over the sensor's
# keep-out, so that no VDD strap crosses the sensor's pins, and M8 and M9
# over the sensor itself, where its own bump and straps go. The mesh is laid
# so that a VSS strap of M8 passes just north of the sensor, clear of that
# blockage. The blockages go again before the sensor's own grid is built.
set sensor_box [[$block findInst u_sensor] getBBox]

# Bumps stand on a 40 um checkerboard from 10 um inside the core, VDD first
# and VSS 20 um on in both directions. The mesh under them has a VDD and a
# VSS strap every 8 um on M8 and M9, so that every bump lands on a crossing
# of its rail's straps and no M7 strap runs more than 4 um to an M8 strap of
# its rail. The sensor's bump sits on the VDD site over the macro, whose
# straps the blockage cuts.
set bump_pitch 40.0
set mesh_pitch 8.0
set mesh_width 2.0
set core [$block getCoreArea]
set mesh_x0 [expr {[ord::dbu_to_microns [$core xMin]] + 10.0}]
set mesh_y0 [expr {[ord::dbu_to_microns [$core yMin]] + 10.0}]
set sensor_center_x [ord::dbu_to_microns [expr {([$sensor_box xMin] + [$sensor_box xMax]) / 2}]]
set sensor_center_y [ord::dbu_to_microns [expr {([$sensor_box yMin] + [$sensor_box yMax]) / 2}]]
set sensor_bump_x [expr {$mesh_x0 + $bump_pitch * round(($sensor_center_x - $mesh_x0) / $bump_pitch)}]
set sensor_bump_y [expr {$mesh_y0 + $bump_pitch * round(($sensor_center_y - $mesh_y0) / $bump_pitch)}]
set sensor_top [ord::dbu_to_microns [$sensor_box yMax]]
set half_width [expr {$mesh_width / 2}]
set vss_first [expr {$mesh_y0 + $mesh_pitch / 2}]
set vss_north [expr {$vss_first + $mesh_pitch * ceil(($sensor_top + 1.5 + $half_width - $vss_first) / $mesh_pitch)}]
if {abs($sensor_bump_x - $sensor_center_x) > 10.0 || abs($sensor_bump_y - $sensor_center_y) > 10.0
    || $vss_north + $half_width > $sensor_top + 4.0} {
  error "pdn: the mesh does not meet the sensor as planned (bump $sensor_bump_x $sensor_bump_y, VSS strap at $vss_north)"
}

# The grid keeps the wide-metal spacing of 1 um from a blockage, so the
# blockage of M8 and M9 stands only 0.5 um round the macro, and the VSS
# strap north of it must clear its edge by 1 um.
set mesh_margin [ord::microns_to_dbu 0.5]
set grid_blockages {}
foreach layer {M6 M7} {
  lappend grid_blockages [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [ord::microns_to_dbu $keep_x0] [ord::microns_to_dbu $keep_y0] \
    [ord::microns_to_dbu $keep_x1] [ord::microns_to_dbu $keep_y1]]
}
foreach layer {M8 M9} {
  lappend grid_blockages [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [expr {[$sensor_box xMin] - $mesh_margin}] [expr {[$sensor_box yMin] - $mesh_margin}] \
    [expr {[$sensor_box xMax] + $mesh_margin}] [expr {[$sensor_box yMax] + $mesh_margin}]]
}

# The decoder and window stream nets cross their channel and the top band
# straight on M5 (and M3), beside the pins on the partitions' edges. A core
# M5 strap that ends at such an edge breaks the end-of-line spacing to the
# stream wire on the next track, so no M5 strap is laid over the stretch of
# each decoder's pin field between it and the window (the fields come from
# the floorplan, which keeps the top's cells off them).
foreach field $pin_fields {
  lassign $field x0 y0 x1 y1
  lappend grid_blockages [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M5] $x0 $y0 $x1 $y1]
}

# The drop check draws each partition's current at the middle of its M6
# pins, so a VDD and VSS pair of M7 straps is centered on the window there.
# At a pitch of 2.7 um the decoders' middles then fall within 0.15 um of a
# pair as well, and the pairs beside it share the current of each pin.
set window_center [ord::dbu_to_microns [expr {([$window_box xMin] + [$window_box xMax]) / 2}]]
set m7_pitch 2.7
set m7_offset [expr {fmod($window_center - (0.544 + 0.096) / 2 - [ord::dbu_to_microns [$core xMin]], $m7_pitch)}]

# A core M6 strap that ends on a via beside a partition's edge breaks the
# end-of-line spacing to the partition's own M6, so the core grid keeps
# 0.3 um off the west and east edges of every partition.
set edge_gap [ord::microns_to_dbu 0.3]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $partitions} continue
  set box [$inst getBBox]
  foreach {x0 x1} [list [expr {[$box xMin] - $edge_gap}] [$box xMin] [$box xMax] [expr {[$box xMax] + $edge_gap}]] {
    lappend grid_blockages [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M6] \
      $x0 [$box yMin] $x1 [$box yMax]]
  }
}

# Core grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch $m7_pitch -offset $m7_offset -nets {VDD VSS}
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 10.0 \
  -nets {VDD VSS}
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 10.0 \
  -nets {VDD VSS}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default V6 arrays stand 34 nm apart where the deck wants 45, and V8 arrays
# break the GDS check, so both get a wider cut pitch
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions: their M6 supply pins meet the M7 straps that cross them
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partitions \
  -orient {R0 MX MY R180} -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen
foreach blockage $grid_blockages {
  odb::dbObstruction_destroy $blockage
}

# Sensor: its own M7 straps on its M6 pins. The wires built so far stay as
# an existing grid.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SENSOR
define_pdn_grid -existing
define_pdn_grid -name sensor -voltage_domains CORE -macro -instances {^u_sensor$}
add_pdn_stripe -grid sensor -layer M7 -width 0.544 -spacing 0.544 -pitch 4.32 -offset 1.0 \
  -nets {VDD_SENSOR VSS}
add_pdn_connect -grid sensor -layers {M6 M7} -cut_pitch {0.078 0.078}
pdngen

# Above M7 the sensor's supplies are drawn by hand (flow/sensor_supply.tcl)
source flow/sensor_supply.tcl
