# Views and wire values for every stage
source flow/settings.tcl
source flow/lefs.tcl
set_thread_count $::env(THREADS)

# Corners of the session. A stage times the slow corner alone unless CORNER
# names TT or FF, or the stage names the slow and fast corners in `corners`
# before it sources this file (for hold). The banks have a typical view only,
# which serves every corner. The top's layout stages set timing_views to
# budget, so that they time each partition by its budget view, which holds
# every partition pin to its outside budget. Reports and sign-off read the
# real views.
if {![info exists corners]} {
  set corners [list [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]]
}
set corner [lindex $corners 0]
set corner_tag [string tolower $corner]
if {[llength $corners] > 1} {
  define_corners {*}[string tolower $corners]
}
set lib_dir $platform/lib/NLDM
foreach view_corner $corners {
  set tag [string tolower $view_corner]
  set scene [expr {[llength $corners] > 1 ? [list -corner $tag] : {}}]
  foreach vt {RVT LVT SLVT} {
    read_liberty {*}$scene $lib_dir/asap7sc7p5t_AO_${vt}_${view_corner}_nldm_211120.lib.gz
    read_liberty {*}$scene $lib_dir/asap7sc7p5t_INVBUF_${vt}_${view_corner}_nldm_220122.lib.gz
    read_liberty {*}$scene $lib_dir/asap7sc7p5t_OA_${vt}_${view_corner}_nldm_211120.lib.gz
    read_liberty {*}$scene $lib_dir/asap7sc7p5t_SEQ_${vt}_${view_corner}_nldm_220123.lib
    read_liberty {*}$scene $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${view_corner}_nldm_211120.lib.gz
  }
  read_liberty {*}$scene $::env(BANK_LIB)
  read_liberty {*}$scene views/thermal_sensor_$tag.lib
  if {$level eq "fec_pool"} {
    foreach partition $partitions {
      set view $build_dir/$partition/abstract/${partition}_$tag.lib
      if {[info exists timing_views] && $timing_views eq "budget"} {
        set view $build_dir/$partition/abstract/${partition}_${tag}_budget.lib
        if {![file exists $view]} {
          error "no budget view $view"
        }
      }
      if {[file exists $view]} {
        read_liberty {*}$scene $view
      }
    }
  }
}

source $platform/setRC.tcl
