# Spare scan flops of the top, in clusters over the status logic of the
# egress, where a status fix puts its registers. Sourced after spares.tcl,
# whose row procs it shares, and before the chains are stitched.

set spare_flop_clusters 6
set spare_flops_per_cluster 8
set spare_flop_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
set spare_flop_prefix spare_flop_

# Each flop's D is tied low, so it holds a constant until an ECO connects
# it. Its clock pin joins the core clock's net before the tree is built, so
# the tree reaches it like any register, and it stays free of dont_touch,
# since the tree builder refuses a dont_touch sink. SE takes scan_en and the
# stitch puts the flop on a chain, so that the chains, their lengths and the
# tester's patterns stay as they are when an ECO gives a spare a function.
set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]

# Cluster points: the status registers sorted west to east, cut into equal
# groups, each group's middle register
set status_registers {}
foreach inst [$block getInsts] {
  if {[string match {u_egress.status_words*} [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend status_registers [list $x $y]
  }
}
if {[llength $status_registers] < $spare_flop_clusters} {
  error "spare_flops: [llength $status_registers] status registers found"
}
set status_registers [lsort -integer -index 0 $status_registers]
set points {}
for {set group 0} {$group < $spare_flop_clusters} {incr group} {
  set first [expr {$group * [llength $status_registers] / $spare_flop_clusters}]
  set last [expr {($group + 1) * [llength $status_registers] / $spare_flop_clusters - 1}]
  set members [lsort -integer -index 1 [lrange $status_registers $first $last]]
  lappend points [lindex $members [expr {[llength $members] / 2}]]
}

# Spare gates placed so far take their spans too
foreach inst $spare_insts {
  take_span [$inst getBBox]
}

set flop_cluster_masters [lrepeat $spare_flops_per_cluster $spare_flop_master]
set half [expr {$spare_flops_per_cluster / 2}]
set flop_cluster_masters [linsert $flop_cluster_masters $half $low_master]
set cluster_width 0
foreach master $flop_cluster_masters {
  incr cluster_width [$master getWidth]
}

set table [open $out_dir/spares.tsv a]
set spare_flop_ties {}
set spare_flop_nets {}
set flops 0
set flop_clusters 0
foreach point $points {
  lassign $point x y
  set origin [cluster_origin $x $y [expr {40 * $dbu}]]
  if {$origin eq ""} {
    error "spare_flops: no free row within 40 um of [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
  }
  lassign $origin cluster_x cluster_y orient
  set low [odb::dbNet_create $block ${spare_flop_prefix}${flop_clusters}_low]
  set cell_x $cluster_x
  set cluster_insts {}
  foreach master $flop_cluster_masters {
    if {$master eq $low_master} {
      set name ${spare_flop_prefix}${flop_clusters}_tie
    } else {
      set name ${spare_flop_prefix}${flop_clusters}_[llength $cluster_insts]
    }
    if {[$block findInst $name] ne "NULL"} {
      error "spare_flops: an instance named $name exists already"
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $cell_x $cluster_y
    $inst setPlacementStatus FIRM
    if {$master eq $low_master} {
      [$inst findITerm L] connect $low
      lappend spare_flop_ties $inst
    } else {
      [$inst findITerm D] connect $low
      [$inst findITerm SE] connect $scan_enable
      [$inst findITerm CLK] connect $clock_net
      [$inst findITerm QN] connect [odb::dbNet_create $block ${name}_q]
      lappend cluster_insts $inst
      incr flops
    }
    take_span [$inst getBBox]
    puts $table [format "%s\t%s\t%.3f\t%.3f" $name [$master getName] \
      [expr {double($cell_x) / $dbu}] [expr {double($cluster_y) / $dbu}]]
    incr cell_x [$master getWidth]
  }
  lappend spare_flop_nets $low
  incr flop_clusters
}
close $table

# Supplies first, since a dont_touch cell takes no new connection. The ties
# and their nets stay unbuffered, and the flops stay free.
global_connect
foreach object [concat $spare_flop_ties $spare_flop_nets] {
  $object setDoNotTouch 1
}
puts [format "spare_flops: %d flops in %d clusters over %d status registers" \
  $flops $flop_clusters [llength $status_registers]]
