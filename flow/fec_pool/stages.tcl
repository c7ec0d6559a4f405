# Stage settings of the top

# Capacity kept back on each layer in global routing
set layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}

# Hold margin of the repairs, in ps. The partitions are timed by their views
# here, and flat timing reads a few ps worse.
set hold_margin 10

# Buffers that repair hangs on the nets between partition pins. These pins
# face each other across the band or the channel, and the pin fields hold no
# rows, so such a buffer can only stand off the straight line: on one build a
# read-data net to decoder 0 took eight of them and 260 ps, against the 120 ps
# that the specification gives the route at the top. The partitions' own
# output buffers drive these nets alone.
proc remove_pin_net_buffers {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
    if {[pin_net_chain $inst]} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names]} {
    remove_buffers {*}$names
  }
  puts "remove_pin_net_buffers: [llength $names] buffers taken off nets between partition pins"
}

# Whether a buffer stands in a chain of single buffers from a partition's
# output pin to partition input pins alone
proc pin_net_chain {inst} {
  set current $inst
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver [buffer_net $current input]]
    if {$driver eq ""} { return 0 }
    if {[[$driver getMaster] isBlock]} break
    if {![string match BUF* [[$driver getMaster] getName]] || [$driver isDoNotTouch]} { return 0 }
    set current $driver
  }
  set current $inst
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [buffer_net $current output]
    if {$net eq "" || [llength [$net getBTerms]]} { return 0 }
    set loads [lmap iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { $iterm getInst } else { continue }
    }]
    if {![llength $loads]} { return 0 }
    set blocks [llength [lmap load $loads { if {[[$load getMaster] isBlock]} { set load } else { continue } }]]
    if {$blocks == [llength $loads]} { return 1 }
    if {[llength $loads] != 1} { return 0 }
    set next [lindex $loads 0]
    if {![string match BUF* [[$next getMaster] getName]] || [$next isDoNotTouch]} { return 0 }
    set current $next
  }
  return 0
}

proc buffer_net {inst direction} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    if {($direction eq "input" && [$iterm isInputSignal]) || ($direction eq "output" && [$iterm isOutputSignal])} {
      set net [$iterm getNet]
      return [expr {$net eq "NULL" ? "" : $net}]
    }
  }
  return ""
}

proc net_driver {net} {
  if {$net eq "" || [llength [$net getBTerms]]} { return "" }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# The window's port registers sit in its hub beside its clock pin, about
# 100 ps (SS) nearer the root of its tree than the decoders' port registers
# are in theirs, where the tree builder balances the partitions' clock pins
# by the mean insertion of their views. After the tree the window's pin gets
# buffers of its own until it trails the decoders' pins by that much, so
# that the port registers on both sides of the boundary meet at one mean.
proc delay_window_clock {} {
  set target 95.0
  set window_pin [get_pins u_window/clk]
  for {set count 0} {$count <= 8} {incr count} {
    set window [get_property $window_pin arrival_max_rise]
    set decoders [lmap pin [get_pins u_decoder_*/clk] {get_property $pin arrival_max_rise}]
    set decoder [expr {[tcl::mathop::+ {*}$decoders] / [llength $decoders]}]
    if {$window - $decoder >= $target || $count == 8} break
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins $window_pin \
      -buffer_name window_clock_delay -net_name window_clock_delay
    estimate_parasitics -placement
  }
  puts [format "delay_window_clock: %d buffers, window clock pin %.1f ps after the decoders' (aim %.1f)" \
    $count [expr {$window - $decoder}] $target]
}
