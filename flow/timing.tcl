# libraries of the slow corner alone, or of both corners once hold is repaired
proc read_libraries {{corners slow}} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      foreach lib [set ::${corner}_libs] {
        read_liberty -corner $corner $lib
      }
    }
  } else {
    foreach lib $::slow_libs {
      read_liberty $lib
    }
  }
}

# a constraint that matches nothing stops the run
proc read_constraints {period} {
  set ::CORE_PERIOD $period
  set ::env(CORE_PERIOD) $period
  tee -variable messages [list read_sdc $::sdc_func]
  set unmatched [regexp -all -line {not found|does nothing|matches nothing|no objects} $messages]
  if {$unmatched > 0} {
    error "constraints in $::sdc_func match nothing ($unmatched warnings)"
  }
}

# setup at every period, hold too once the tree stands, then the repair period again
proc report_periods {stage} {
  foreach period $::periods {
    read_constraints $period
    set report $::results/${stage}_timing_$period.rpt
    set handle [open $report w]
    puts $handle "core_clk period $period ns"
    close $handle
    tee -file $report -append {report_worst_slack -max -digits 3}
    tee -file $report -append {report_tns -digits 3}
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      tee -file $report -append {report_worst_slack -min -digits 3}
      tee -file $report -append {report_tns -min -digits 3}
      tee -file $report -append {report_clock_skew -digits 3}
    }
    tee -file $report -append {report_checks -path_delay max -group_path_count 10 -format end}
    tee -file $report -append {report_checks -path_delay max -fields {fanout cap slew} -digits 3}
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      tee -file $report -append {report_checks -path_delay min -group_path_count 10 -format end}
      tee -file $report -append {report_checks -path_delay min -fields {fanout cap slew} -digits 3}
    }
  }
  read_constraints $::repair_period
}

# hold repair, with a wider margin at the SRAMs' inputs given as extra uncertainty at their clock pins
proc repair_hold {} {
  set clock_pins [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "is_clock"]
  set_clock_uncertainty -hold [expr {0.05 + $::sram_hold_margin - $::hold_margin}] $clock_pins
  repair_timing -hold -hold_margin $::hold_margin
  unset_clock_uncertainty -hold $clock_pins
}
