# clock gates after the tree, before routing: tree buffer after each gate, slew and fanout at its output,
# enable slack at its GATE pin and the distance to the registers behind it
source [file join [file dirname [info script]] .. settings.tcl]
source $flow_dir/timing.tcl
set_thread_count $threads

# Slew is judged at the typical corner, where sign-off holds clock pins to 150 ps; enable slack at the slow one.
set corner [env_or CHECK_CORNER slow]
read_db $results/4_cts.odb
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_constraints $repair_period
source $rc_script
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slew_limit 0.15
set fanout_limit 8

proc plain {name} {
  string map {\\ {}} $name
}

# registers below a clock net, through its tree buffers and inverters
proc tree_registers {net} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend registers {*}[tree_registers [$out getNet]]
        }
      }
    } elseif {[regexp {^sg13g2_s?df} $master]} {
      lappend registers $inst
    }
  }
  return $registers
}

set handle [open $results/4_cts_clock_gates_$corner.tsv w]
puts $handle "gate\tdirect_buffers\tdirect_registers\tregisters\tgclk_slew_ns\tgclk_fanout\tenable_slack_ns\tdistance_um\tspread_um"
set failures {}
set gates 0
set gate_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  incr gates
  set name [plain [$inst getName]]
  set net [[$inst findITerm GCLK] getNet]
  set direct_buffers 0
  set direct_registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    if {[regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
      incr direct_buffers
    } else {
      incr direct_registers
    }
  }
  set registers [tree_registers $net]

  # distance from the gate to the middle of its registers
  lassign [$inst getLocation] gate_x gate_y
  set sum_x 0.0
  set sum_y 0.0
  foreach register $registers {
    lassign [$register getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $registers]
  set distance [expr {$count == 0 ? -1.0 :
    (abs($sum_x / $count - $gate_x) + abs($sum_y / $count - $gate_y)) / $dbu}]

  # mean distance of the registers from their middle, against which the gate's distance is read
  set spread 0.0
  foreach register $registers {
    lassign [$register getLocation] x y
    set spread [expr {$spread + (abs($x - $sum_x / $count) + abs($y - $sum_y / $count)) / $dbu}]
  }
  set spread [expr {$count == 0 ? -1.0 : $spread / $count}]

  set gclk [get_pins $name/GCLK]
  set slew [get_property $gclk slew_max]
  set fanout [expr {$direct_buffers + $direct_registers}]
  set slack [get_property [get_pins $name/GATE] slack_max]
  lappend gate_pins [get_pins $name/GATE]
  puts $handle [format "%s\t%d\t%d\t%d\t%.3f\t%d\t%.3f\t%.1f\t%.1f" $name $direct_buffers $direct_registers $count \
    $slew $fanout $slack $distance $spread]

  if {$direct_registers > 0} {
    lappend failures "$name drives $direct_registers registers with no tree buffer between"
  }
  if {$count == 0} {
    lappend failures "$name has no register behind it"
  }
  if {$corner eq "typ" && $slew > $slew_limit} {
    lappend failures "$name output slew [format %.3f $slew] ns over $slew_limit"
  }
  if {$fanout > $fanout_limit} {
    lappend failures "$name output fanout $fanout over $fanout_limit"
  }
  if {$corner eq "slow" && $slack < 0.0} {
    lappend failures "$name enable slack [format %.3f $slack] ns"
  }
}
close $handle

# worst enable paths at the gates
set report $results/4_cts_enable_paths_$corner.rpt
tee -file $report [list report_checks -path_delay max -to $gate_pins -group_path_count 5 -format end]
tee -file $report -append [list report_checks -path_delay max -to $gate_pins -fields {fanout cap slew} -digits 3]

puts "clock gates at the $corner corner: $gates checked, [llength $failures] failures"
if {$gates == 0} {
  error "no clock gate found"
}
if {[llength $failures] > 0} {
  error "clock gate check failed:\n[join $failures \n]"
}
