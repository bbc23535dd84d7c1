# clock gates beside their registers
# The placer pulls a gate toward the logic of its enable, up to 500 um from the registers that it clocks, so
# every gate is moved to the register nearest the middle of its registers, since the middle itself may lie
# on a macro, before legalization and the tree.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set places {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    set sink [$iterm getInst]
    if {$sink ne $inst && [regexp {^sg13g2_s?df} [[$sink getMaster] getName]]} {
      lassign [$sink getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend places [list $x $y]
    }
  }
  set count [llength $places]
  if {$count == 0} {
    error "clock gate [$inst getName] clocks no register"
  }
  set middle_x [expr {$sum_x / $count}]
  set middle_y [expr {$sum_y / $count}]
  set best {}
  set best_distance inf
  foreach place $places {
    lassign $place x y
    set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $place
    }
  }
  $inst setLocation {*}$best
  incr moved
}
puts "clock gates: $moved moved beside the middle of their registers"
