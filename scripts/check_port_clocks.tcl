# Clock arrivals and boundary timing at the partition ports, flat across the levels
# Run from the project's root with the timer, one corner a session:
#   CORNER=SS FLOW_BUILD=build/flow BANK_LIB=... OUT=file.tsv openroad -exit -no_init scripts/check_port_clocks.tcl
# check_port_clocks.py judges what it writes.

set corner $::env(CORNER)
set build_dir $::env(FLOW_BUILD)
set out_file $::env(OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set instances {u_decoder_0 fec_decoder u_decoder_1 fec_decoder u_decoder_2 fec_decoder
               u_decoder_3 fec_decoder u_window fec_window}
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}

# Views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef views/thermal_sensor.lef
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}
read_liberty $::env(BANK_LIB)
read_liberty views/thermal_sensor_[string tolower $corner].lib

# Routed netlists and parasitics, each partition copy under its instance
foreach level {fec_decoder fec_window fec_pool} {
  read_verilog $build_dir/$level/final/final.v
}
link_design -hier fec_pool
read_spef $build_dir/fec_pool/final/final.spef
foreach {instance partition} $instances {
  read_spef -path $instance $build_dir/$partition/final/final.spef
}

set ::clock_tree_built 1
read_sdc constraints/fec_pool/func.sdc
source constraints/sram_derates.sdc
set_propagated_clock [all_clocks]

proc ps {value} {
  format %.1f [sta::time_sta_ui $value]
}

# Late and early arrival of the rising clock edge at a register's clock pin
# (its CLK pin, else any pin that clocks it)
proc clock_arrival {data_pin} {
  if {[catch {get_property $data_pin instance} instance] || $instance eq ""} {
    return [list [get_full_name $data_pin] nan nan]
  }
  set name [get_full_name $instance]
  set clock_pin [get_pins -quiet $name/CLK]
  if {$clock_pin eq ""} {
    foreach pin [get_pins -of_objects $instance] {
      if {[get_property $pin is_register_clock]} {
        set clock_pin $pin
        break
      }
    }
  }
  if {$clock_pin eq ""} {
    return [list $name nan nan]
  }
  list $name [format %.1f [get_property $clock_pin arrival_max_rise]] \
    [format %.1f [get_property $clock_pin arrival_min_rise]]
}

# Arrival at the partition's side of the boundary: its first cell on an input
# path, its last one on an output path. The wire between that cell and the pin
# then counts to the outside, so the budgets are judged a little strictly.
proc boundary_arrival {path_end instance direction} {
  set arrival nan
  foreach point [$path_end points] {
    if {[string match "$instance/*" [get_full_name [$point pin]]]} {
      set arrival [ps [$point arrival]]
      if {$direction eq "input"} {
        break
      }
    }
  }
  return $arrival
}

# Clock gates and banks end some port paths, but only flops count as the
# partition's port registers
proc cell_kind {name} {
  set cell [get_cells -quiet $name]
  if {$cell eq ""} {
    return unknown
  }
  set master [get_property $cell ref_name]
  if {[string match ICG* $master]} {
    return clock_gate
  }
  if {[string match *DFF* $master] || [string match SDF* $master]} {
    return register
  }
  return other
}

set out [open $out_file w]
puts $out "corner\t$corner"
puts $out [format "period_ps\t%.1f" [get_property [get_clocks clk] period]]

foreach {instance partition} $instances {
  set clock_pin [get_pins $instance/clk]
  puts $out [format "clock\t%s\t%.1f\t%.1f" $instance \
    [get_property $clock_pin arrival_max_rise] [get_property $clock_pin arrival_min_rise]]

  # Data ports only: scan ports are timed in shift, test_mode is constant
  foreach pin [get_pins $instance/*] {
    set port [string range [get_full_name $pin] [string length $instance/] end]
    if {[regexp {^(clk|scan_en|test_mode|scan_in|scan_out)$} [regsub {\[.*} $port {}]]} {
      continue
    }
    set direction [get_property $pin direction]
    foreach check {max min} {
      set found [find_timing_paths -through $pin -path_delay $check -group_path_count 1]
      if {![llength $found]} {
        puts $out [join [list nopath $instance $port $direction $check] \t]
        continue
      }
      set path_end [lindex $found 0]
      set start [clock_arrival [$path_end startpoint]]
      set end [clock_arrival [$path_end pin]]
      set launch_clock [get_name [$path_end startpoint_clock]]
      set capture_clock [get_name [$path_end endpoint_clock]]
      if {$direction eq "input"} {
        set inside $end
        set outside $start
      } else {
        set inside $start
        set outside $end
      }
      puts $out [join [list path $instance $port $direction $check \
        [boundary_arrival $path_end $instance $direction] [ps [$path_end slack]] \
        $launch_clock $capture_clock {*}$inside {*}$outside [cell_kind [lindex $inside 0]]] \t]
    }
  }
}
close $out
puts "wrote $out_file"
