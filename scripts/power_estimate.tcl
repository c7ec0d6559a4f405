# Workload power estimate of one stage's database, to rank layout attempts
# before routing. It is no sign-off figure: sign-off's power check on the
# final layout is. Typical corner, wires estimated from the placement (or the
# global routes where the database has them), the activity of a workload run
# of sign-off (its activity file, named by ACTIVITY) set on every pin that
# keeps its name, the rest propagated. The banks and the sensor are counted
# as their stated figures (BANK_MW each), not from their views.
#
# Run in openroad (the layout's DEF, since it reads no database of the
# layout tool). Environment: LEVEL, FLOW_BUILD, THREADS, BANK_LIB, STAGE_DEF, ACTIVITY,
# OUT (a folder), ROUTED (1 to estimate from global routes), BANK_MW.
source flow/settings.tcl
source flow/lefs.tcl
set_thread_count $::env(THREADS)
set out $::env(OUT)
file mkdir $out
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach lib [list AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
      OA_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib SIMPLE_${vt}_TT_nldm_211120.lib.gz] {
    read_liberty $lib_dir/asap7sc7p5t_$lib
  }
}
read_liberty $::env(BANK_LIB)
read_liberty views/thermal_sensor_tt.lib
if {$level eq "fec_pool"} {
  foreach partition $partitions {
    read_liberty $build_dir/$partition/abstract/${partition}_tt.lib
  }
}
read_def $::env(STAGE_DEF)
source $platform/setRC.tcl
read_sdc constraints/$level/func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(ROUTED)] && $::env(ROUTED)} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
namespace eval ::so {}
source $::env(ACTIVITY)
set set_pins 0
set all_pins 0
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "output"} continue
  incr all_pins
  if {[lindex [get_property $pin activity] 2] eq "user"} { incr set_pins }
}
report_power > $out/power.txt
set banks [llength [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64"]]
set table [open $out/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set total 0.0
foreach inst [sta::network_leaf_instances] {
  set p [sta::instance_power $inst [sta::cmd_scene]]
  set total [expr {$total + [lindex $p 3]}]
  puts $table [join [list [get_full_name $inst] [get_property $inst ref_name] {*}$p] \t]
}
close $table
set summary [open $out/summary.txt w]
puts $summary [format "%s %s: cells %.3f mW, banks %d x %.2f mW, total %.3f mW; activity set on %d of %d output pins" \
  $level [file tail $::env(STAGE_DEF)] [expr {$total * 1e3}] $banks $::env(BANK_MW) \
  [expr {$total * 1e3 + $banks * $::env(BANK_MW)}] $set_pins $all_pins]
close $summary
