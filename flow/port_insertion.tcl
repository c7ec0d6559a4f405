# Clock insertion at a routed partition's port registers, one corner a
# session, for the budget views that the top's layout stages read
source flow/common.tcl
set out_dir $build_dir/$level/abstract

read_db $build_dir/$level/final/final.odb
read_spef $build_dir/$level/final/final.spef

# Same constraints as the timing views, without the input drivers
set ::clock_tree_built 1
read_sdc $out_dir/sdc_$corner_tag/$level/func.sdc
set_propagated_clock [all_clocks]

# The flop at the partition's end of a data port's longest or shortest path,
# as the top's port check finds it
proc port_register {port direction check} {
  if {$direction eq "input"} {
    set found [find_timing_paths -from $port -path_delay $check -group_path_count 1]
    if {![llength $found]} { return "" }
    set instance [get_property [[lindex $found 0] pin] instance]
  } else {
    set found [find_timing_paths -to $port -path_delay $check -group_path_count 1]
    if {![llength $found]} { return "" }
    set instance [get_property [[lindex $found 0] startpoint] instance]
  }
  if {$instance eq ""} { return "" }
  set master [get_property $instance ref_name]
  if {![string match *DFF* $master] && ![string match SDF* $master]} { return "" }
  return $instance
}

set registers {}
foreach port [get_ports *] {
  if {[regexp {^(clk|scan_en|test_mode|scan_in|scan_out)$} [regsub {\[.*} [get_full_name $port] {}]]} continue
  foreach check {max min} {
    set instance [port_register $port [get_property $port direction] $check]
    if {$instance ne ""} {
      dict set registers [get_full_name $instance] $instance
    }
  }
}
if {![dict size $registers]} {
  error "port_insertion: no port registers found in $level"
}

set late 0.0
set early 0.0
dict for {name instance} $registers {
  set clock_pin [get_pins $name/CLK]
  set late [expr {$late + [get_property $clock_pin arrival_max_rise]}]
  set early [expr {$early + [get_property $clock_pin arrival_min_rise]}]
}
set count [dict size $registers]
set clock_port [get_ports clk]
set out [open $out_dir/insertion_$corner_tag.tsv w]
puts $out "corner\t$corner"
puts $out "port_registers\t$count"
puts $out [format "clock_port_late\t%.2f" [get_property $clock_port arrival_max_rise]]
puts $out [format "clock_port_early\t%.2f" [get_property $clock_port arrival_min_rise]]
puts $out [format "insertion_late\t%.2f" [expr {$late / $count}]]
puts $out [format "insertion_early\t%.2f" [expr {$early / $count}]]
close $out
puts "port_insertion: $count port registers, [format %.1f [expr {$late / $count}]] ps late at $corner"
