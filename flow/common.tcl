# Views and wire values for every stage
source flow/settings.tcl
source flow/lefs.tcl
set_thread_count $::env(THREADS)

# One corner a session, the slow one unless CORNER names TT or FF. The banks
# have a typical view only.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set corner_tag [string tolower $corner]
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}
read_liberty $::env(BANK_LIB)
read_liberty views/thermal_sensor_${corner_tag}.lib
if {$level eq "fec_pool"} {
  foreach partition $partitions {
    set view $build_dir/$partition/abstract/${partition}_${corner_tag}.lib
    if {[file exists $view]} {
      read_liberty $view
    }
  }
}

source $platform/setRC.tcl
