# spare cells of gbb_fix, for later metal-only changes
# Each cluster holds the gates that a late change in this block most often needs, and a scan flop with
# reset. Clusters sit on a regular grid over the standard cell area and on a grid of half the pitch over the
# register block and the sequencer's control registers. Every input is tied low through a tie cell, the
# flop's clock too, and every output floats.
set spare_mix {
  sg13g2_inv_2 2
  sg13g2_nand2_2 2
  sg13g2_nor2_2 2
  sg13g2_a21oi_2 1
  sg13g2_o21ai_1 1
  sg13g2_mux2_2 1
  sg13g2_xor2_1 1
  sg13g2_buf_4 1
  sg13g2_sdfrbpq_1 1
}
set spare_pitch 180.0
set spare_dense_pitch 90.0
set spare_tie_cell sg13g2_tielo
set spare_tie_fanout 8
# macros of one column closer than this form one stack, whose pin channels get no spare
set spare_stack_gap 150.0
set spare_margin 20.0
# a cluster that finds no room within this distance of its point is left out
set spare_max_move 80.0
set spare_dense_groups {
  {^u_regs\.}
  {^u_seq\.(?!state_read|wb_data|seg_quarter|window_start)}
}

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# macro stacks with their pin channels, reaching the core edge where they stand near it
set columns [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend columns [$box xMin] [list [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}]]
  }
}
set keep_out {}
dict for {x_min boxes} $columns {
  set x0 [expr {double($x_min) / $dbu}]
  set stack {}
  foreach box [lsort -real -index 0 $boxes] {
    lassign $box y0 y1 x1
    if {[llength $stack] > 0 && $y0 - [lindex $stack 1] < $spare_stack_gap} {
      lset stack 1 [expr {max([lindex $stack 1], $y1)}]
      lset stack 2 [expr {max([lindex $stack 2], $x1)}]
    } else {
      if {[llength $stack] > 0} {
        lappend keep_out [list $x0 {*}$stack]
      }
      set stack [list $y0 $y1 $x1]
    }
  }
  lappend keep_out [list $x0 {*}$stack]
}
set spare_keep_out {}
foreach entry $keep_out {
  lassign $entry x0 y0 y1 x1
  if {$x0 - $core_x0 < 100.0} {
    set x0 $core_x0
  }
  if {$core_x1 - $x1 < 100.0} {
    set x1 $core_x1
  }
  if {$y0 - $core_y0 < 100.0} {
    set y0 $core_y0
  }
  if {$core_y1 - $y1 < 100.0} {
    set y1 $core_y1
  }
  lappend spare_keep_out [list $x0 $y0 $x1 $y1]
}

proc spare_allowed {x y margin} {
  if {$x < $::core_x0 + $margin || $x > $::core_x1 - $margin || $y < $::core_y0 + $margin || $y > $::core_y1 - $margin} {
    return 0
  }
  foreach box $::spare_keep_out {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin} {
      return 0
    }
  }
  return 1
}

# grid points
set points {}
for {set x [expr {$core_x0 + $spare_pitch / 2}]} {$x < $core_x1} {set x [expr {$x + $spare_pitch}]} {
  for {set y [expr {$core_y0 + $spare_pitch / 2}]} {$y < $core_y1} {set y [expr {$y + $spare_pitch}]} {
    if {[spare_allowed $x $y $spare_margin]} {
      lappend points [list $x $y base]
    }
  }
}

# denser grid over the middle half of each group's registers
proc percentile {values fraction} {
  set sorted [lsort -real $values]
  lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]
}
set dense_windows {}
foreach pattern $spare_dense_groups {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]] && [regexp $pattern $name]} {
      lassign [$inst getLocation] x y
      lappend xs [expr {double($x) / $dbu}]
      lappend ys [expr {double($y) / $dbu}]
    }
  }
  if {[llength $xs] < 10} {
    error "spare: the dense window of $pattern holds only [llength $xs] registers"
  }
  lappend dense_windows [list [percentile $xs 0.25] [percentile $ys 0.25] [percentile $xs 0.75] [percentile $ys 0.75]]
}
set step [expr {$spare_dense_pitch}]
for {set x [expr {$core_x0 + $step / 2}]} {$x < $core_x1} {set x [expr {$x + $step}]} {
  for {set y [expr {$core_y0 + $step / 2}]} {$y < $core_y1} {set y [expr {$y + $step}]} {
    set inside 0
    foreach window $dense_windows {
      lassign $window x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set inside 1
      }
    }
    set on_base [expr {abs(fmod($x - $core_x0 - $spare_pitch / 2, $spare_pitch)) < 1.0 &&
                       abs(fmod($y - $core_y0 - $spare_pitch / 2, $spare_pitch)) < 1.0}]
    if {$inside && !$on_base && [spare_allowed $x $y $spare_margin]} {
      lappend points [list $x $y dense]
    }
  }
}

# clusters
set tie_master [$db findMaster $spare_tie_cell]
set spare_cells {}
set spare_nets {}
set spare_points [dict create]
set cluster 0
foreach point $points {
  lassign $point x y kind
  set tag [format %02d $cluster]
  set members {}
  dict for {cell count} $spare_mix {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
      error "spare: no master $cell"
    }
    regsub {^sg13g2_} $cell {} short
    for {set index 0} {$index < $count} {incr index} {
      lappend members [odb::dbInst_create $block $master "spare_${tag}_${short}_$index"]
    }
  }
  set inputs {}
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
  }
  set ties {}
  for {set first 0} {$first < [llength $inputs]} {incr first $spare_tie_fanout} {
    set index [llength $ties]
    set tie [odb::dbInst_create $block $tie_master "spare_${tag}_tielo_$index"]
    set net [odb::dbNet_create $block "spare_${tag}_low_$index"]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + $spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    lappend spare_nets $net
    lappend ties $tie
  }
  foreach inst [concat $members $ties] {
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    lappend spare_cells $inst
    dict set spare_points [$inst getName] [list $tag $x $y $kind]
  }
  incr cluster
}

# legalize the spares alone, into free sites
set locked {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || [$inst getPlacementStatus] in {FIXED LOCKED FIRM}} {
    continue
  }
  lappend locked $inst [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach {inst status} $locked {
  $inst setPlacementStatus $status
}

# clusters pushed far from their points by full rows are left out
set dropped {}
foreach inst $spare_cells {
  lassign [dict get $spare_points [$inst getName]] tag px py kind
  lassign [$inst getLocation] x y
  if {abs(double($x) / $dbu - $px) + abs(double($y) / $dbu - $py) > $spare_max_move && $tag ni $dropped} {
    lappend dropped $tag
  }
}
foreach net $spare_nets {
  $net setDoNotTouch 0
}
set kept {}
foreach inst $spare_cells {
  if {[lindex [dict get $spare_points [$inst getName]] 0] in $dropped} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  } else {
    lappend kept $inst
  }
}
foreach net $spare_nets {
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  } else {
    $net setDoNotTouch 1
  }
}
set spare_cells $kept
if {[llength $dropped] > 0} {
  puts "spare: clusters [join $dropped {, }] left out, with no room within $spare_max_move um of their points"
}

# every spare near its point and clear of the pin channels
set area 0.0
set worst_move 0.0
set clusters {}
set dense_clusters {}
set handle [open $results/spares.tsv w]
puts $handle "instance\tmaster\tcluster\tgrid\tpoint_x\tpoint_y\tx\ty\tmove_um"
foreach inst $spare_cells {
  lassign [dict get $spare_points [$inst getName]] tag px py kind
  dict set clusters $tag 1
  if {$kind eq "dense"} {
    dict set dense_clusters $tag 1
  }
  set box [$inst getBBox]
  set x [expr {double([$box xMin]) / $dbu}]
  set y [expr {double([$box yMin]) / $dbu}]
  set move [expr {abs($x - $px) + abs($y - $py)}]
  set worst_move [expr {max($worst_move, $move)}]
  if {![spare_allowed $x $y 0.0] || ![spare_allowed [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}] 0.0]} {
    error "spare: [$inst getName] lies in a macro stack or its pin channel"
  }
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  puts $handle [format "%s\t%s\t%s\t%s\t%.2f\t%.2f\t%.3f\t%.3f\t%.2f" [$inst getName] [$master getName] $tag $kind \
    $px $py $x $y $move]
}
close $handle

# one to two percent of the instances
set logic 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![is_filler $inst]} {
    incr logic
  }
}
set share [expr {100.0 * [llength $spare_cells] / $logic}]
puts [format "spare: %d clusters (%d on the dense grid), %d cells, %.2f%% of %d instances, %.1f um2, farthest %.2f um from its point" \
  [dict size $clusters] [dict size $dense_clusters] [llength $spare_cells] $share $logic $area $worst_move]
if {$share < 1.0 || $share > 2.0} {
  error "spare: the spares are [format %.2f $share]% of the instances, outside 1 to 2%"
}
