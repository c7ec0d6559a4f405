# Port registers placed at their pins before global placement. The boundary
# budgets give a partition 200 ps from its source flop to an output pin, so
# every flop that drives an output, and every flop that an input loads within
# two gates, is put on the legal site nearest its pin and held there (FIRM)
# while the rest is placed round it. Inputs that load more than four flops
# (the window's reset, for one) keep their flops where the placer puts them,
# since their budget inside is 398.7 ps.

set block [ord::get_db_block]
set skipped_ports {clk rst_n scan_en test_mode}
set max_input_flops 4

proc is_flop {inst} {
  regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}
proc is_buffer {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# Flop behind an output port, through buffers and inverters only
proc output_register {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    if {[is_flop $driver]} { return $driver }
    if {![is_buffer $driver]} { return "" }
    set net ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set net [$iterm getNet] }
    }
    if {$net eq ""} { return "" }
  }
  return ""
}

# Flops whose D an input port reaches through at most two gates
proc input_registers {net} {
  set found {}
  set front [list $net]
  set seen [dict create]
  for {set depth 0} {$depth <= 2 && [llength $front]} {incr depth} {
    set next {}
    foreach current $front {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_flop $inst]} {
          if {[[$iterm getMTerm] getName] eq "D" && $inst ni $found} { lappend found $inst }
          continue
        }
        if {[dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
        }
      }
    }
    set front $next
  }
  return $found
}

# Target of each register: the mean of its pins, pulled inside the core
set core [$block getCoreArea]
set targets [dict create]
set ports_of [dict create]
set logic_outputs {}
set wide_inputs {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$name in $skipped_ports || [string match scan_* $name] || $net eq "NULL"} continue
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
  if {[$bterm getIoType] eq "OUTPUT"} {
    set flop [output_register $net]
    if {$flop eq ""} {
      lappend logic_outputs $name
      continue
    }
    set flops [list $flop]
  } else {
    set flops [input_registers $net]
    if {[llength $flops] > $max_input_flops} {
      lappend wide_inputs $name
      continue
    }
  }
  foreach flop $flops {
    dict lappend targets $flop [list $x $y]
    dict lappend ports_of $flop $name
  }
}

# Free stretches of every row, less the fixed cells (taps, banks) and the
# placement blockages
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set taken {}
  lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set occupied [dict create]
foreach inst [$block getInsts] {
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} continue
  set box [$inst getBBox]
  foreach entry $rows {
    lassign $entry row x0 y0 x1 y1
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} continue
    dict lappend occupied [$row getName] [list [$box xMin] [$box xMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach entry $rows {
    lassign $entry row x0 y0 x1 y1
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} continue
    dict lappend occupied [$row getName] [list [$box xMin] [$box xMax]]
  }
}

# Nearest free site of a row to x for a cell of this width
proc nearest_site {entry width target_x} {
  upvar occupied occupied
  lassign $entry row x0 y0 x1 y1
  set site [[$row getSite] getWidth]
  set taken [expr {[dict exists $occupied [$row getName]] ? [lsort -integer -index 0 [dict get $occupied [$row getName]]] : {}}]
  set best ""
  set start $x0
  foreach interval [concat $taken [list [list $x1 $x1]]] {
    lassign $interval from to
    set end [expr {min($from, $x1)}]
    if {$end - $start >= $width} {
      set x [expr {$target_x - $width / 2}]
      set x [expr {min(max($x, $start), $end - $width)}]
      set x [expr {$x0 + $site * int(round(double($x - $x0) / $site))}]
      if {$x < $start} { incr x $site }
      if {$x + $width > $end} { incr x -$site }
      if {$x >= $start && $x + $width <= $end} {
        set cost [expr {abs($x + $width / 2 - $target_x)}]
        if {$best eq "" || $cost < [lindex $best 1]} { set best [list $x $cost] }
      }
    }
    set start [expr {max($start, $to)}]
  }
  return $best
}

# Registers in order along their edge, each on the free site that costs the
# least distance to its target
set order {}
dict for {flop points} $targets {
  set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
  lappend order [list $flop $x $y]
}
set order [lsort -integer -index 1 $order]
set table [open $out_dir/port_registers.tsv w]
puts $table "register\tmaster\tports\tx_um\ty_um\tdistance_um"
set distances {}
foreach item $order {
  lassign $item flop target_x target_y
  set width [[$flop getMaster] getWidth]
  set height [[$flop getMaster] getHeight]
  set near [lsort -integer -index 1 [lmap entry $rows {
    lassign $entry row x0 y0 x1 y1
    list $entry [expr {abs(($y0 + $y1) / 2 - $target_y) + max(0, $x0 - $target_x, $target_x - $x1)}]
  }]]
  set best ""
  foreach pair $near {
    lassign $pair entry bound
    if {$best ne "" && $bound >= [lindex $best 2]} break
    set site [nearest_site $entry $width $target_x]
    if {$site eq ""} continue
    lassign $entry row x0 y0 x1 y1
    set cost [expr {[lindex $site 1] + abs(($y0 + $y1) / 2 - $target_y)}]
    if {$best eq "" || $cost < [lindex $best 2]} { set best [list $entry [lindex $site 0] $cost] }
  }
  if {$best eq ""} {
    error "port_registers: no free site for [$flop getName]"
  }
  lassign $best entry x cost
  lassign $entry row x0 y0 x1 y1
  $flop setOrient [$row getOrient]
  $flop setLocation $x $y0
  $flop setPlacementStatus FIRM
  dict lappend occupied [$row getName] [list $x [expr {$x + $width}]]
  set distance [expr {abs($x + $width / 2 - $target_x) + abs($y0 + $height / 2 - $target_y)}]
  lappend distances [ord::dbu_to_microns $distance]
  puts $table [format "%s\t%s\t%s\t%.3f\t%.3f\t%.2f" [$flop getName] [[$flop getMaster] getName] \
    [join [dict get $ports_of $flop] ,] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $distance]]
}
close $table

set count [llength $distances]
if {$count == 0} {
  error "port_registers: no port registers found"
}
set distances [lsort -real $distances]
puts [format "port_registers: %d registers at their pins, median %.2f um and farthest %.2f um from the pin" \
  $count [lindex $distances [expr {$count / 2}]] [lindex $distances end]]
puts "port_registers: [llength $logic_outputs] outputs with logic after their register: [lrange $logic_outputs 0 19]"
puts "port_registers: [llength $wide_inputs] inputs that load more than $max_input_flops flops: [lrange $wide_inputs 0 19]"
