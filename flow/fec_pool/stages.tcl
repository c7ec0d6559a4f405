# Stage settings of the top

# Capacity kept back on each layer in global routing
set layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}

# Hold margin of the repairs, in ps. The partitions are timed by their views
# here, and flat timing reads a few ps worse inside them. The ports' delays
# count from the register nearest the mean arrival, which flat timing takes
# among the partitions' registers too, about 25 ps later at SS than among the
# top's own. At FF the ingress pin registers need hold padding that then costs
# setup in flat timing: with 10 ps, u_ingress.valid_q missed by 3.5 ps there,
# and with 6 ps every flat check passes (setup +10.7 ps, hold +7.6 ps).
set hold_margin 6

# Setup margin of the repairs, in ps
set setup_margin 0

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

# The window's port registers sit in its hub beside its clock pin, nearer
# the root of its tree than the decoders' port registers are in theirs, where
# the tree builder balances the partitions' clock pins by the mean insertion
# of their views. After the tree the window's pin gets buffers of its own
# until it trails the decoders' pins, so that the port registers on both
# sides of the boundary meet at one mean. The trail at FF is about 55% of its
# SS delay, so one trail set at SS splits the mismatch between the corners.
# With the clock gates of release 1.4 a trail of 120 ps left the window's
# port registers 36 ps late at SS and 7 ps late at FF; 92 ps puts them about
# 8 ps late at SS and 8 ps early at FF, well inside the port check's 37 ps.
proc delay_window_clock {} {
  set target 92.0
  set cells {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4f_ASAP7_75t_R}
  set count 0
  while {$count < 8} {
    set gap [expr {$target - [window_trail]}]
    if {$gap <= 0} break

    # Each buffer of the trail is the one of the list that leaves the trail
    # nearest its aim, so that the last one need not overshoot by a whole
    # buffer's delay. A trial buffer is taken out again at once.
    set best ""
    set best_error [expr {abs($gap)}]
    foreach cell $cells {
      insert_window_buffer $cell
      set error [expr {abs($target - [window_trail])}]
      remove_window_buffer
      if {$error < $best_error} {
        set best $cell
        set best_error $error
      }
    }
    if {$best eq ""} break
    insert_window_buffer $best
    incr count
  }
  puts [format "delay_window_clock: %d buffers, window clock pin %.1f ps after the decoders' (aim %.1f)" \
    $count [window_trail] $target]
}

# Late arrival at the window's clock pin less the mean of the decoders' pins
proc window_trail {} {
  set window [get_property [get_pins u_window/clk] arrival_max_rise]
  set decoders [lmap pin [get_pins u_decoder_*/clk] {get_property $pin arrival_max_rise}]
  expr {$window - [tcl::mathop::+ {*}$decoders] / [llength $decoders]}
}

proc insert_window_buffer {cell} {
  insert_buffer -buffer_cell $cell -load_pins [get_pins u_window/clk] \
    -buffer_name window_clock_delay -net_name window_clock_delay
  estimate_parasitics -placement
}

# The buffer next to the window's clock pin comes out and the pin goes back
# on that buffer's input net
proc remove_window_buffer {} {
  set block [ord::get_db_block]
  set pin [[$block findInst u_window] findITerm clk]
  set out_net [$pin getNet]
  set buffer ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
  }
  if {$buffer eq "" || ![string match window_clock_delay* [$buffer getName]]} {
    error "remove_window_buffer: the window's clock pin is not driven by a delay buffer"
  }
  set in_net [[$buffer findITerm A] getNet]
  $pin disconnect
  odb::dbInst_destroy $buffer
  $pin connect $in_net
  if {[llength [$out_net getITerms]] == 0 && [llength [$out_net getBTerms]] == 0} {
    odb::dbNet_destroy $out_net
  }
  estimate_parasitics -placement
}
