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
# keep-out, so that no VDD strap crosses the sensor's pins. The blockages go
# again before the sensor's own grid is built.
set grid_blockages {}
foreach layer {M6 M7} {
  lappend grid_blockages [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [ord::microns_to_dbu $keep_x0] [ord::microns_to_dbu $keep_y0] \
    [ord::microns_to_dbu $keep_x1] [ord::microns_to_dbu $keep_y1]]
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

# Sensor: its own M7 straps on its M6 pins, VSS joined to the M8 mesh above.
# The wires built so far stay as an existing grid.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SENSOR
define_pdn_grid -existing
define_pdn_grid -name sensor -voltage_domains CORE -macro -instances {^u_sensor$}
add_pdn_stripe -grid sensor -layer M7 -width 0.544 -spacing 0.544 -pitch 4.32 -offset 1.0 \
  -nets {VDD_SENSOR VSS}
add_pdn_connect -grid sensor -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid sensor -layers {M7 M8}

pdngen
