source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]
set_thread_count $threads

set eco_period 7.41
set eco_database [env_or ECO_DATABASE ""]
set eco_spef_dir [env_or ECO_SPEF_DIR ""]
if {$eco_database eq "" || $eco_spef_dir eq ""} {
  error "ECO_DATABASE and ECO_SPEF_DIR must name the previous round's database and its sign-off parasitics"
}
set eco_spef [list slow $eco_spef_dir/slow_1p08V_125C.spef fast $eco_spef_dir/fast_1p32V_m40C.spef]
set eco_setup_margin 0.05
set eco_hold_margin 0.03
# the parasitics are sign-off's own, so a small margin on the slew and load limits is enough
set eco_electrical_margin 5

# setup and hold of each corner at both periods, with the given parasitics
proc report_round {stage spef} {
  set summary $::results/${stage}_summary.txt
  set handle [open $summary w]
  foreach period [list $::eco_period 7.637] {
    read_constraints $period
    foreach {corner file} $spef {
      read_spef -corner $corner $file
    }
    foreach corner {slow fast} {
      set scene [sta::find_scene $corner]
      foreach {check side} {setup max hold min} {
        set wns [expr {1e9 * [sta::worst_slack_scene $scene $side]}]
        set tns [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene $side]}]
        set line [format "%s %s %s %s wns %.3f tns %.3f" $stage $period $corner $check $wns $tns]
        puts $handle $line
        puts "eco: $line"
      }
    }
    set report $::results/${stage}_timing_$period.rpt
    tee -quiet -file $report {report_checks -path_delay max -group_path_count 10 -format end}
    tee -quiet -file $report -append {report_checks -path_delay max -fields {fanout cap slew} -digits 3}
    tee -quiet -file $report -append {report_checks -path_delay min -group_path_count 10 -format end}
    tee -quiet -file $report -append {report_checks -path_delay min -fields {fanout cap slew} -digits 3}
  }
  read_constraints $::eco_period
  foreach {corner file} $spef {
    read_spef -corner $corner $file
  }
  tee -quiet -file $::results/${stage}_electrical.rpt \
    {report_check_types -violators -max_slew -max_capacitance -max_fanout}
  set handle_in [open $::results/${stage}_electrical.rpt]
  set electrical [regexp -all {VIOLATED} [read $handle_in]]
  close $handle_in
  puts $handle "$stage electrical violations $electrical"
  puts "eco: $stage electrical violations $electrical"
  close $handle
}

# slack and electrical items that sign-off fails on the previous round's layout
# The router's own timer uses the kit's newer standard-cell views and reads 44 ps less setup and 29 ps less
# hold slack than sign-off on the same layout, so it does not decide whether a round has work.
proc round_misses {} {
  set file [env_or ECO_MISSES ""]
  if {$file eq "" || ![file exists $file]} {
    error "ECO_MISSES names no count of sign-off's misses"
  }
  set handle [open $file]
  set misses [string trim [read $handle]]
  close $handle
  if {![string is integer -strict $misses]} {
    error "$file holds no count: $misses"
  }
  return $misses
}

proc is_filler {inst} {
  expr {[[$inst getMaster] getName] in $::fill_cells}
}

proc place_of {inst} {
  concat [$inst getLocation] [$inst getOrient]
}

# masters and places of every cell but the fillers
proc record_cells {} {
  array unset ::recorded
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_filler $inst]} {
      set ::recorded([$inst getName]) [list [[$inst getMaster] getName] [place_of $inst]]
    }
  }
}

# frozen clock tree, its nets and their drivers
proc hold_clock_tree {hold} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    $net setDoNotTouch $hold
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getInst] setDoNotTouch $hold
      }
    }
  }
}

# cells with a new master are legalized with every unchanged cell locked, so that only they and new
# cells move
proc place_changed_cells {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![info exists ::recorded($name)]} {
      continue
    }
    if {[lindex $::recorded($name) 0] ne [[$inst getMaster] getName]} {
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

# changes against the recorded cells, one row each: instance, kind, old, new
proc round_changes {} {
  set changes {}
  set seen {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_filler $inst]} {
      continue
    }
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set place [place_of $inst]
    dict set seen $name 1
    if {![info exists ::recorded($name)]} {
      lappend changes [list $name added - "$master $place"]
      continue
    }
    lassign $::recorded($name) old_master old_place
    if {$old_master ne $master} {
      lappend changes [list $name resized $old_master $master]
    }
    if {$old_place ne $place} {
      lappend changes [list $name moved $old_place $place]
    }
  }
  foreach name [array names ::recorded] {
    if {![dict exists $seen $name]} {
      lappend changes [list $name removed [lindex $::recorded($name) 0] -]
    }
  }
  return $changes
}

proc write_changes {changes file} {
  set handle [open $file w]
  puts $handle "instance\tkind\told\tnew"
  foreach change [lsort -index 0 $changes] {
    puts $handle [join $change \t]
  }
  close $handle
}

# nets of every added, resized or moved cell lose their wires
proc unroute_changed_nets {changes} {
  set block [ord::get_db_block]
  set nets {}
  foreach change $changes {
    set inst [$block findInst [lindex $change 0]]
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return [dict size $nets]
}

proc count_markers {report} {
  if {![file exists $report]} {
    return 0
  }
  set handle [open $report]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  return $markers
}

# reroute, antennas, fill and the round's files
proc finish_round {stage changes} {
  set nets [unroute_changed_nets $changes]
  puts "eco: [llength $changes] changes, $nets nets routed again"
  global_route -end_incremental
  set drc_report $::results/${stage}_drc.rpt
  detailed_route -output_drc $drc_report -droute_end_iter $::route_iterations -verbose 1
  set antennas [check_antennas -report_file $::results/${stage}_antennas.rpt]
  if {$antennas > 0} {
    repair_antennas $::antenna_cell -ratio_margin $::antenna_margin
    detailed_route -output_drc $drc_report -droute_end_iter $::route_iterations -verbose 1
    set antennas [check_antennas -report_file $::results/${stage}_antennas.rpt]
  }
  set markers [count_markers $drc_report]
  puts "eco: $markers router violations, $antennas antenna violations"

  filler_placement $::fill_cells
  global_connect
  write_round [round_changes]
  if {$markers > 0 || $antennas > 0} {
    error "the round leaves $markers router and $antennas antenna violations"
  }
}

proc write_round {changes} {
  write_changes $changes $::results/changes.tsv
  write_db $::results/gbb_routed.odb
  write_def $::results/gbb_routed.def
  write_verilog $::results/gbb_routed.v
}
