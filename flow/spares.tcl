# Spare gates for metal-only changes after release

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Mix of one cluster. Flops stay out, because a dont_touch flop stops the
# clock tree builder and any flop would need a place in the chains.
set spare_gates {NAND2x1 NAND2x1 NOR2x1 NOR2x1 INVx2 INVx2 BUFx2 AO22x1}
set spare_tie TIELOx1
set spare_share 0.01
set spare_prefix spare_

# Logic cells placed so far
set logic_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
    incr logic_cells
  }
}
set cluster_goal [expr {int(ceil($spare_share * $logic_cells / [llength $spare_gates]))}]

# Cells of a cluster, west to east, with the tie cell in the middle
set half [expr {[llength $spare_gates] / 2}]
set cluster_cells [concat [lrange $spare_gates 0 $half-1] [list $spare_tie] [lrange $spare_gates $half end]]
set cluster_masters {}
set cluster_width 0
foreach cell $cluster_cells {
  set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_R]
  if {$master eq "NULL"} {
    error "spares: no master ${cell}_ASAP7_75t_R"
  }
  lappend cluster_masters $master
  incr cluster_width [$master getWidth]
}

# Rows by their y, and the row area that the grid is spread over
set rows [dict create]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] $row
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Spans taken in each row: macros, partitions, taps and every other cell
# that legalization must not move, and placement blockages
set taken [dict create]
set first_row_y [tcl::mathfunc::min {*}[dict keys $rows]]
proc take_span {box} {
  global rows taken first_row_y row_height
  set first [expr {max(0, ([$box yMin] - $first_row_y) / $row_height)}]
  set last [expr {([$box yMax] - $first_row_y + $row_height - 1) / $row_height - 1}]
  for {set index $first} {$index <= $last} {incr index} {
    set y [expr {$first_row_y + $index * $row_height}]
    if {[dict exists $rows $y]} {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
    take_span [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  take_span [$blockage getBBox]
}

proc span_free {y x0 x1} {
  global rows taken
  set inside 0
  foreach row [dict get $rows $y] {
    set box [$row getBBox]
    if {$x0 >= [$box xMin] && $x1 <= [$box xMax]} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
        return 0
      }
    }
  }
  return 1
}

# Legal lower left corner of a cluster near a grid point: the nearest rows
# first, then site by site east and west of the point
proc cluster_origin {x y reach} {
  global rows row_height cluster_width
  set candidates {}
  dict for {row_y row_list} $rows {
    set distance [expr {abs($row_y + $row_height / 2 - $y)}]
    if {$distance <= $reach} {
      lappend candidates [list $distance $row_y]
    }
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    set row_y [lindex $candidate 1]
    foreach row [dict get $rows $row_y] {
      lassign [$row getOrigin] row_x
      set site [$row getSpacing]
      set start [expr {$row_x + $site * round(double($x - $cluster_width / 2 - $row_x) / $site)}]
      for {set step 0} {$step * $site <= $reach} {incr step} {
        foreach origin [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
          if {[span_free $row_y $origin [expr {$origin + $cluster_width}]]} {
            return [list $origin $row_y [$row getOrient]]
          }
        }
      }
    }
  }
  return {}
}

# Clusters on a regular grid over the core. A grid point over a macro, a
# keep-out or a pin field finds no row and is dropped. The pitch starts from
# the row area, and since the count of points kept does not grow steadily
# with it, pitches on either side are tried in turn until one holds the goal
# within 5%; otherwise the closest is taken.
proc plan_grid {pitch} {
  global block dbu
  set core [$block getCoreArea]
  set columns [expr {max(1, round([$core dx] / $dbu / $pitch))}]
  set grid_rows [expr {max(1, round([$core dy] / $dbu / $pitch))}]
  set step_x [expr {double([$core dx]) / $columns}]
  set step_y [expr {double([$core dy]) / $grid_rows}]
  # A cluster stays within a quarter step of its point, so that the
  # clusters of neighbouring points never meet
  set reach [expr {int(min($step_x, $step_y) / 4)}]
  set origins {}
  for {set row_index 0} {$row_index < $grid_rows} {incr row_index} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {int([$core xMin] + ($column + 0.5) * $step_x)}]
      set y [expr {int([$core yMin] + ($row_index + 0.5) * $step_y)}]
      set origin [cluster_origin $x $y $reach]
      if {$origin ne ""} {
        lappend origins $origin
      }
    }
  }
  list $columns $grid_rows [expr {$step_x / $dbu}] [expr {$step_y / $dbu}] $origins
}

set base_pitch [expr {sqrt($row_area / $cluster_goal)}]
set grid {}
set miss 0
foreach scale {1.0 1.05 0.95 1.1 0.9 1.15 0.85 1.2 0.8 1.25 1.3 1.35 1.4} {
  set trial [plan_grid [expr {$base_pitch * $scale}]]
  set trial_miss [expr {abs([llength [lindex $trial 4]] - $cluster_goal)}]
  if {$grid eq "" || $trial_miss < $miss} {
    set grid $trial
    set miss $trial_miss
  }
  if {$miss <= 0.05 * $cluster_goal} break
}
lassign $grid columns grid_rows step_x step_y origins

set low_master [[ord::get_db] findMaster ${spare_tie}_ASAP7_75t_R]
set table [open $out_dir/spares.tsv w]
puts $table "name\tmaster\tx_um\ty_um"
set clusters 0
set gates 0
set spare_insts {}
set spare_nets {}
foreach origin $origins {
  lassign $origin cluster_x cluster_y orient

  # Cells abut along the row. FIRM keeps them where they stand through every
  # later legalization, which moves the other cells out of their way, and
  # the ECO stage locks and frees only PLACED cells, so it leaves them FIRM.
  set low [odb::dbNet_create $block ${spare_prefix}${clusters}_low]
  set cell_x $cluster_x
  set index 0
  foreach master $cluster_masters {
    if {$master eq $low_master} {
      set name ${spare_prefix}${clusters}_tie
    } else {
      set name ${spare_prefix}${clusters}_$index
      incr index
      incr gates
    }
    if {[$block findInst $name] ne "NULL"} {
      error "spares: an instance named $name exists already"
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $cell_x $cluster_y
    $inst setPlacementStatus FIRM
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
      if {[$iterm isInputSignal] || ($master eq $low_master && [$iterm isOutputSignal])} {
        $iterm connect $low
      }
    }
    lappend spare_insts $inst
    puts $table [format "%s\t%s\t%.3f\t%.3f" $name [$master getName] \
      [expr {double($cell_x) / $dbu}] [expr {double($cluster_y) / $dbu}]]
    incr cell_x [$master getWidth]
  }
  lappend spare_nets $low
  incr clusters
}
close $table

# Supplies first, since a dont_touch cell takes no new connection. With
# dont_touch, repair neither uses, resizes nor removes a spare, and leaves
# its tie net unbuffered.
global_connect
foreach object [concat $spare_insts $spare_nets] {
  $object setDoNotTouch 1
}

if {$clusters == 0} {
  error "spares: no grid point of $level found a free row"
}
puts [format "spares: %d clusters of %d gates (%d gates, %.2f%% of %d logic cells), grid %d x %d at %.1f x %.1f um" \
  $clusters [llength $spare_gates] $gates [expr {100.0 * $gates / $logic_cells}] $logic_cells \
  $columns $grid_rows $step_x $step_y]
