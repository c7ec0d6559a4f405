# Power grid of the top: the partitions' grid (M1, M2 rails, M5, M6 straps)
# for the top's own cells, M7 straps over everything but the sensor, and an
# M8 and M9 mesh for the bumps. The sensor's VDD_SENSOR has its own straps
# over the macro and never meets VDD; VSS is shared.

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
set mesh_margin [ord::microns_to_dbu 1.0]

# Mesh straps stand every 40 um from 10 um inside the core, VDD first and
# VSS 20 um on, so that the bumps at the crossings of each rail's straps form
# a checkerboard. The sensor's bump sits where the VDD straps that the
# blockage cuts would have crossed over the macro.
set core [$block getCoreArea]
set mesh_x0 [expr {[ord::dbu_to_microns [$core xMin]] + 10.0}]
set mesh_y0 [expr {[ord::dbu_to_microns [$core yMin]] + 10.0}]
set sensor_center_x [ord::dbu_to_microns [expr {([$sensor_box xMin] + [$sensor_box xMax]) / 2}]]
set sensor_center_y [ord::dbu_to_microns [expr {([$sensor_box yMin] + [$sensor_box yMax]) / 2}]]
set sensor_bump_x [expr {$mesh_x0 + 40.0 * round(($sensor_center_x - $mesh_x0) / 40.0)}]
set sensor_bump_y [expr {$mesh_y0 + 40.0 * round(($sensor_center_y - $mesh_y0) / 40.0)}]
set sensor_top [ord::dbu_to_microns [$sensor_box yMax]]
set vss_north [expr {$mesh_y0 + 20.0 + 40.0 * ceil(($sensor_top - $mesh_y0 - 20.0) / 40.0)}]
if {abs($sensor_bump_x - $sensor_center_x) > 10.0 || abs($sensor_bump_y - $sensor_center_y) > 10.0
    || $vss_north - 0.8 < $sensor_top + 1.0 || $vss_north + 0.8 > $sensor_top + 4.0} {
  error "pdn: the mesh does not meet the sensor as planned (bump $sensor_bump_x $sensor_bump_y, VSS strap at $vss_north)"
}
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
# each decoder's pin field between it and the window. The rails there reach
# the straps on either side of the field.
set window_box [[$block findInst u_window] getBBox]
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
  lappend grid_blockages [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M5] \
    [expr {$field_x0 - $margin}] $gap_y0 [expr {$field_x1 + $margin}] $gap_y1]
}

# Core grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 1.0 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 18.4 -pitch 40.0 -offset 10.0 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 18.4 -pitch 40.0 -offset 10.0 -nets {VDD VSS}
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
