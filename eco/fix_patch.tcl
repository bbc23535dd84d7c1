source [file join [file dirname [info script]] round_steps.tcl]

read_db $eco_database
read_libraries {slow fast}
set ::clock_tree_built 1
source $rc_script
set_routing_layers -signal $route_layers

set block [ord::get_db_block]
set db [ord::get_db]
source $::env(FIX_EDITS)
set scan_twins {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}
set clock_fanout 8
set clock_reach 300.0

record_cells
remove_fillers
global_route -start_incremental

# instances by name and by register name, without the database's escapes
proc plain {name} {
  string map {\\ {}} $name
}
proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}
set by_name [dict create]
set by_stem [dict create]
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  dict set by_name $name $inst
  dict set by_stem [lindex [split $name \$] 0] $inst
}
set touched_nets [dict create]

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched_nets [$net getName] $net
  }
}

proc patch_net {spec} {
  set kind [lindex $spec 0]
  if {$kind eq "net"} {
    set name [lindex $spec 1]
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $::block $name]
    }
    return $net
  }
  lassign $spec - type first second
  switch $type {
    register - pinnet {
      if {![dict exists $::by_stem $first]} {
        error "fix: no instance $first in the database"
      }
      set net [[[dict get $::by_stem $first] findITerm $second] getNet]
    }
    port {
      set net [[$::block findBTerm $first] getNet]
    }
    default {
      error "fix: cannot connect a leaf of type $type"
    }
  }
  if {$net eq "NULL"} {
    error "fix: leaf $type $first $second has no net"
  }
  touch $net
  return $net
}

# new flops, scan twins of the synthesized ones, with their outputs first, so that the cones find them
set added_flops {}
foreach entry $fix_registers {
  lassign $entry kind name cell connections outputs stem
  if {$kind ne "added"} {
    continue
  }
  set master [$db findMaster [dict get $scan_twins $cell]]
  set inst [odb::dbInst_create $block $master [escaped $name]]
  set q_net [odb::dbNet_create $block [escaped "fix_q.$stem"]]
  [$inst findITerm Q] connect $q_net
  dict set by_stem $stem $inst
  dict set by_name $name $inst
  lappend added_flops $inst
}

# cone cells and their nets
set added_cells {}
foreach entry $fix_cells {
  lassign $entry name cell connections
  set inst [odb::dbInst_create $block [$db findMaster $cell] $name]
  foreach connection $connections {
    [$inst findITerm [lindex $connection 0]] connect [patch_net [lrange $connection 1 end]]
  }
  lappend added_cells $inst
}

# register inputs: new flops whole, changed registers at D only
foreach entry $fix_registers {
  lassign $entry kind name cell connections outputs stem
  set inst [dict get $by_stem $stem]
  foreach connection $connections {
    set iterm [$inst findITerm [lindex $connection 0]]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect [patch_net [lrange $connection 1 end]]
  }
}

# dead cells, swept until none is left
proc drives_nothing {inst} {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [[[$load getInst] getMaster] getName] ne $::antenna_cell} {
        return 0
      }
    }
  }
  expr {$outputs > 0}
}

set removed_cells {}
set sweeping 1
while {$sweeping} {
  set sweeping 0
  foreach net [dict values $touched_nets] {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock] || [regexp {^sg13g2_(s?df|dl)} $master]
          || ![drives_nothing $inst]} {
        continue
      }
      # diodes on the dead nets go with their driver
      foreach other [$inst getITerms] {
        set net [$other getNet]
        touch $net
        if {$net ne "NULL" && [$other isOutputSignal]} {
          foreach load [$net getITerms] {
            set diode [$load getInst]
            if {[[$diode getMaster] getName] eq $::antenna_cell} {
              lappend ::removed_cells [list [$diode getName] $::antenna_cell]
              odb::dbInst_destroy $diode
            }
          }
        }
      }
      lappend removed_cells [list [$inst getName] [[$inst getMaster] getName]]
      odb::dbInst_destroy $inst
      set sweeping 1
      break
    }
  }
}
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    dict unset touched_nets $name
  } elseif {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched_nets $name
  }
}
puts "fix: [llength $added_flops] flops and [llength $added_cells] cells added, [llength $removed_cells] cells removed"

# first places: the mean of the placed cells around each new cell, repeated so that chains of new
# cells settle between their placed ends
proc neighbours {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer ne $inst && [$peer getPlacementStatus] ne "NONE" && [$peer getPlacementStatus] ne "UNPLACED"} {
        lappend points [$peer getLocation]
      }
    }
  }
  return $points
}
set new_cells [concat $added_flops $added_cells]
for {set pass 0} {$pass < 6} {incr pass} {
  foreach inst $new_cells {
    set points [neighbours $inst]
    if {[llength $points] == 0} {
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    $inst setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
    $inst setPlacementStatus PLACED
  }
}
foreach inst $new_cells {
  if {[$inst getPlacementStatus] ni {PLACED}} {
    error "fix: [$inst getName] has no placed neighbour"
  }
}

# legalize the new cells alone
set locked {}
foreach inst [$block getInsts] {
  if {$inst in $new_cells || [$inst getPlacementStatus] in {FIXED LOCKED FIRM}} {
    continue
  }
  lappend locked $inst [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach {inst status} $locked {
  $inst setPlacementStatus $status
}

# scan: each new flop joins the core_clk chain of its nearest flop, right behind it
set chains [dict create]
set handle [open $::env(FIX_CHAINS)]
gets $handle
while {[gets $handle line] >= 0} {
  lassign [split $line \t] chain clock position name
  dict lappend chains $chain $name
}
close $handle
set chain_of [dict create]
dict for {chain names} $chains {
  if {$chain == 7} {
    continue
  }
  set index 0
  foreach name $names {
    dict set chain_of $name [list $chain $index]
    incr index
  }
}
proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}
foreach flop $added_flops {
  set best ""
  set best_distance 1e18
  dict for {name place} $chain_of {
    lassign $place chain index
    if {$index == [llength [dict get $chains $chain]] - 1} {
      continue
    }
    set gap [distance $flop [dict get $by_name $name]]
    if {$gap < $best_distance} {
      set best $name
      set best_distance $gap
    }
  }
  lassign [dict get $chain_of $best] chain index
  set names [dict get $chains $chain]
  set next [dict get $by_name [lindex $names [expr {$index + 1}]]]
  set behind [dict get $by_name $best]
  set scan_in [[$next findITerm SCD] getNet]
  touch $scan_in
  [$flop findITerm SCD] connect $scan_in
  [$flop findITerm SCE] connect [[$behind findITerm SCE] getNet]
  touch [[$behind findITerm SCE] getNet]
  [$next findITerm SCD] disconnect
  [$next findITerm SCD] connect [[$flop findITerm Q] getNet]
  dict set chains $chain [linsert $names [expr {$index + 1}] [plain [$flop getName]]]
  dict for {name place} $chain_of {
    lassign $place other position
    if {$other == $chain && $position > $index} {
      dict set chain_of $name [list $other [expr {$position + 1}]]
    }
  }
  dict set chain_of [plain [$flop getName]] [list $chain [expr {$index + 1}]]
  puts "fix: [$flop getName] into chain $chain behind $best ([format %.1f [expr {$best_distance / 1000.0}]] um)"
}
set handle [open $results/scan_chains.tsv w]
puts $handle "chain\tclock\tposition\tinstance"
dict for {chain names} $chains {
  set position 0
  foreach name $names {
    puts $handle "$chain\t[expr {$chain == 7 ? "port_clk" : "core_clk"}]\t$position\t$name"
    incr position
  }
}
close $handle

# clock leaves of core_clk
proc sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
# leaves that clock flops alone; one that feeds a clock gate or a buffer sits higher in the tree
proc flops_only {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![regexp {^clknet_leaf_[0-9]+_clk$} [$net getName]] || ![flops_only $net]} {
    continue
  }
  lappend leaves $net
}
# each new clock pin joins the nearest leaf with room below the fanout limit. Leaves farther than the reach
# gave clock slews of 166 to 220 ps at the typical corner (limit 150 ps), so where none is near, a new leaf
# buffer of the nearest leaf's type is put beside the flop on that leaf's parent net
set added_buffers {}
foreach flop $added_flops {
  set best NULL
  set best_distance 1e18
  foreach net $leaves {
    set buffer [driver $net]
    if {$buffer eq "NULL" || [sinks $net] >= $clock_fanout} {
      continue
    }
    set gap [distance $flop $buffer]
    if {$gap < $best_distance} {
      set best $net
      set best_distance $gap
    }
  }
  if {$best eq "NULL" || $best_distance > $clock_reach * 1000} {
    set nearest NULL
    set nearest_distance 1e18
    foreach net $leaves {
      set buffer [driver $net]
      if {$buffer eq "NULL" || [string match fix_* [$buffer getName]]} {
        continue
      }
      if {[sinks [[$buffer findITerm A] getNet]] >= $clock_fanout} {
        continue
      }
      set gap [distance $flop $buffer]
      if {$gap < $nearest_distance} {
        set nearest $buffer
        set nearest_distance $gap
      }
    }
    if {$nearest eq "NULL"} {
      error "fix: no clock leaf or parent with room near [$flop getName]"
    }
    set index [llength $added_buffers]
    set buffer [odb::dbInst_create $block [$nearest getMaster] "fix_clkbuf_$index"]
    set best [odb::dbNet_create $block "clknet_leaf_fix_$index"]
    $best setSigType CLOCK
    set parent [[$nearest findITerm A] getNet]
    [$buffer findITerm A] connect $parent
    [$buffer findITerm X] connect $best
    $buffer setLocation {*}[$flop getLocation]
    $buffer setPlacementStatus PLACED
    touch $parent
    lappend added_buffers $buffer
    lappend leaves $best
    set best_distance 0
    puts "fix: leaf buffer [$buffer getName] on [$parent getName] beside [$flop getName]"
  }
  [$flop findITerm CLK] connect $best
  touch $best
  puts "fix: [$flop getName] clocked by [$best getName] ([format %.1f [expr {$best_distance / 1000.0}]] um)"
}
if {[llength $added_buffers] > 0} {
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst in $added_buffers || [$inst getPlacementStatus] in {FIXED LOCKED FIRM}} {
      continue
    }
    lappend locked $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach {inst status} $locked {
    $inst setPlacementStatus $status
  }
}
source [file join [file dirname [info script]] fix_spares.tcl]
global_connect

# the patch's own record
set handle [open $results/patch.tsv w]
puts $handle "instance\tkind\tmaster"
foreach inst [concat $added_flops $added_cells $added_buffers] {
  puts $handle "[$inst getName]\tadded\t[[$inst getMaster] getName]"
}
foreach entry $removed_cells {
  puts $handle "[lindex $entry 0]\tremoved\t[lindex $entry 1]"
}
foreach inst $spare_cells {
  puts $handle "[$inst getName]\tspare\t[[$inst getMaster] getName]"
}
close $handle

# every touched net loses its wires, the clock's too
foreach net [dict values $touched_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
finish_round fix_patch [round_changes]
