# Bank clock pins and the register tree. The tree builder would put the banks
# on a macro tree of their own, clocked well before the registers, which
# costs hold buffers on every bank input. So their clock pins come off the
# net before the tree is built, and each bank is hung afterwards on the
# register tree.

proc detach_bank_clocks {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
    foreach pin {rclk wclk} {
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      lappend detached [list [$inst getName] $pin [$net getName]]
      $iterm disconnect
    }
  }
  puts "bank clocks: [llength $detached] pins detached"
  return $detached
}

# The clock port behind a net, through buffers only; empty where a gate,
# an inverter or anything else lies on the way.
proc buffered_clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} { return "" }
  }
  return ""
}

# Each bank gets a buffer of its own beside its clock pins, fed from the tree
# net one level above the leaf buffers of the nearest ungated register
# cluster. The bank is then clocked one buffer earlier than those registers
# (about 30 ps at the slow corner), which pays part of its 50 ps hold and
# gives its read data, the later side of its paths, that much more time. Two
# clock pins of 25 fF each would slow any leaf net that they were hung on.
proc attach_bank_clocks {detached buffer_master} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]

  # Leaf buffers of ungated clusters: a buffer whose output feeds register
  # clock pins and whose input reaches the clock port through buffers only
  set leaves {}
  foreach net [$block getNets] {
    set registers 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        incr registers
      }
    }
    if {$registers == 0 || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set parent ""
    foreach iterm [[[$driver findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set parent [$iterm getInst] }
    }
    if {$parent eq "" || ![string match BUF* [[$parent getMaster] getName]]} continue
    set feed [[$parent findITerm A] getNet]
    set root [buffered_clock_root $feed]
    if {$root eq ""} continue
    lassign [$driver getLocation] x y
    lappend leaves [list $root $feed $x $y]
  }

  # One buffer a bank, for its read and write clock pins together
  set banks [dict create]
  foreach entry $detached {
    lassign $entry inst_name pin root
    dict lappend banks [list $inst_name $root] $pin
  }
  # Centers of the VDD straps of M5, and the halo that keeps rows off the banks
  set straps {}
  foreach swire [[$block findNet VDD] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M5"} {
        lappend straps [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      }
    }
  }
  set straps [lsort -integer -unique $straps]
  set halo [ord::microns_to_dbu 2.16]

  set report {}
  dict for {key pins} $banks {
    lassign $key inst_name root
    set inst [$block findInst $inst_name]
    set box [[$inst findITerm [lindex $pins 0]] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      lassign $leaf leaf_root feed x y
      if {$leaf_root ne $root} continue
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $feed
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "bank clocks: no ungated leaf of $root's tree for $inst_name"
    }

    set index [llength $report]
    set buffer [odb::dbInst_create $block $master bank_clock_buffer_$index]
    set net [odb::dbNet_create $block bank_clock_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $net
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]
    foreach pin $pins {
      [$inst findITerm $pin] connect $net
    }

    # The buffer goes on the first VDD strap of M5 past the halo on the pin
    # side (the bank's west edge in R0 and MX, the east edge in MY and
    # R180); detailed placement legalizes it. A row that ends at the halo is
    # fed from one side only, and a buffer at its very end sat 3 um of M1
    # rail from the nearest strap, which cost 1.7% of static drop there.
    set bank_box [$inst getBBox]
    set width [$master getWidth]
    set edge_tolerance [ord::microns_to_dbu 1.0]
    if {$pin_x <= [$bank_box xMin] + $edge_tolerance} {
      set candidates [lsort -integer -decreasing [lmap strap $straps {
        expr {$strap < [$bank_box xMin] - $halo ? $strap : [continue]}
      }]]
    } else {
      set candidates [lsort -integer -increasing [lmap strap $straps {
        expr {$strap > [$bank_box xMax] + $halo ? $strap : [continue]}
      }]]
    }
    if {[llength $candidates] == 0} {
      error "bank clocks: no VDD strap of M5 beside $inst_name"
    }
    set x [expr {[lindex $candidates 0] - $width / 2}]
    $buffer setLocation $x [expr {$pin_y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    lappend report [format "%s %s from %s, leaf buffer %.1f um away" $inst_name [$buffer getName] [$best getName] \
      [ord::dbu_to_microns $best_distance]]
  }
  puts "bank clocks: [dict size $banks] banks on buffers of their own, fed beside [llength $leaves] leaf buffers"
  return $report
}
