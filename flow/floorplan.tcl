# Floorplan stage: outline, macros, pins, scan flops, taps and power grid
source flow/common.tcl
set out_dir $build_dir/$level/floorplan
file mkdir $out_dir

read_verilog $build_dir/$level/synth/netlist.v
link_design $level
set_dont_use $dont_use_cells
read_sdc constraints/$level/func.sdc

# Scan flops go in first so that the outline is sized with them
source flow/scan_replace.tcl
source flow/$level/floorplan.tcl

# Well taps every 25 um, and no rows within the halo of a macro
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2.16 -halo_width_y 1.08

if {$level eq "fec_pool"} {
  source flow/pdn_top.tcl
} else {
  source flow/pdn_partition.tcl
}

report_design_area
write_db $out_dir/floorplan.odb
write_def $out_dir/floorplan.def
write_verilog $out_dir/floorplan.v
