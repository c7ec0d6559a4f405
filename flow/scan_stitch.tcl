# Scan chains stitched by location after global placement. Each clock domain
# gets its own chains: the scan flops of a domain are ordered along rows of
# bands (snaking east and west) and cut into chains of even length. A chain
# starts at its scan_in port, runs QN to SI from flop to flop and ends on its
# scan_out port, whose tie cell from synthesis goes.

set block [ord::get_db_block]

# Chains of each domain, by the scan port bits they use
set chain_ports [dict get {
  fec_decoder {clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}}
  fec_window {clk {0 1 2 3 4 5 6 7 8 9 10 11}}
  fec_pool {clk {76 77 78 79} sensor_clk {80}}
} $level]
set band_height 10.8

# Clock port behind a flop: through buffers, inverters and clock gates
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} { set next [$iterm getNet] }
    }
    set net $next
  }
  return ""
}

set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set source [clock_source $inst]
  if {![dict exists $chain_ports $source]} {
    error "scan_stitch: [$inst getName] is clocked from '$source', which has no chains"
  }
  lassign [$inst getLocation] x y
  set band [expr {int([ord::dbu_to_microns $y] / $band_height)}]
  set along [expr {$band % 2 ? -$x : $x}]
  dict lappend flops $source [list $band $along [$inst getName] $inst]
}

set report [open $out_dir/chains.txt w]
dict for {source ports} $chain_ports {
  if {![dict exists $flops $source]} {
    error "scan_stitch: no scan flops on $source"
  }
  set ordered [lsort -integer -index 1 [dict get $flops $source]]
  set ordered [lsort -integer -index 0 $ordered]
  set count [llength $ordered]
  set chains [llength $ports]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set members [lmap entry [lrange $ordered $first $last] {lindex $entry 3}]

    # A synchronizer's first stage must not end a chain, where its
    # metastable output would reach the scan port
    if {[llength $members] > 1 && [string match *stage1* [[lindex $members end] getName]]} {
      set members [linsert [lrange $members 0 end-2] end [lindex $members end] [lindex $members end-1]]
    }

    set port [lindex $ports $chain]
    set net [[$block findBTerm "scan_in\[$port\]"] getNet]
    foreach inst $members {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
    }

    set scan_out [$block findBTerm "scan_out\[$port\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    foreach iterm [$tied getITerms] {
      if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
      odb::dbNet_destroy $tied
    }
    $scan_out connect $net
    puts $report "chain $port $source [llength $members] [lmap inst $members {$inst getName}]"
  }
  puts "scan_stitch: $count flops on $source in $chains chains"
}
close $report
