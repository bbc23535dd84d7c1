# Steps of the 143.27 MHz speed grade's ECO rounds. They reuse the 135.04 MHz revision's round steps
# unchanged, so that revision still rebuilds byte for byte, and replace only what the grade's period
# changes: the period itself, the crossing bound, and the report, which adds the endpoints that miss
# or nearly miss, each with its cause.
source [file join [file dirname [file normalize [info script]]] round_steps.tcl]

set eco_period 6.98
# every crossing and asynchronous input is bounded to one core period of the grade (Specification,
# Revisions)
set ::CROSSING_BOUND $eco_period
set ::env(CROSSING_BOUND) $eco_period
# the grade's report also reads the 135.04 MHz revision's period
set fast_report_periods [list $eco_period 7.41]
# endpoints up to this setup slack are listed with their cause
set fast_near_slack 0.15

# the cause of a setup path from its start and end points
proc path_cause {start end} {
  if {[string match *u_macro* $start]} {
    if {[string match state_ram* $start]} {
      return "state RAM read"
    }
    return "RAM read"
  }
  if {[string match *u_macro* $end]} {
    return "RAM input"
  }
  if {![string match */* $start] || ![string match */* $end]} {
    return "port"
  }
  if {[string match *clock_gate* $end] || [string match *u_gate* $end] || [string match *lgcp* $end]} {
    return "clock gate enable"
  }
  if {[string match *g_lane* $end] && [string match *accum* $end]} {
    return "lane accumulator"
  }
  if {[string match *g_lane* $end]} {
    return "lane, other"
  }
  return "other"
}

# the latest clock arrival at an instance's clock pins, in ns; - for a port
proc clock_arrival {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    return -
  }
  set clock_pins [get_pins -quiet -of_objects [get_property $pin instance] -filter "is_clock"]
  set latest -
  foreach clock_pin $clock_pins {
    set arrival [get_property $clock_pin arrival_max_rise]
    if {$arrival ne "" && ($latest eq "-" || $arrival > $latest)} {
      set latest $arrival
    }
  }
  if {$latest eq "-"} {
    return -
  }
  return [format %.3f $latest]
}

# every setup endpoint of the slow corner within fast_near_slack, worst first, with its start point,
# the clock arrivals at both ends and the largest load on the path
proc report_endpoints {file} {
  set handle [open $file w]
  puts $handle "slack_ns\tcause\tstart\tend\tlaunch_clock_ns\tcapture_clock_ns\tworst_load_ff\tworst_net"
  set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $::fast_near_slack -corner slow]
  set counts [dict create]
  foreach path $paths {
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set cause [path_cause $start $end]
    set worst_load 0.0
    set worst_net -
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        continue
      }
      set load [expr {1e3 * [get_property $net capacitance]}]
      if {$load > $worst_load} {
        set worst_load $load
        set worst_net [get_full_name $net]
      }
    }
    puts $handle [format "%.4f\t%s\t%s\t%s\t%s\t%s\t%.1f\t%s" $slack $cause $start $end \
      [clock_arrival $start] [clock_arrival $end] $worst_load $worst_net]
    dict incr counts $cause
  }
  close $handle
  dict for {cause count} $counts {
    puts "eco: $count endpoints within $::fast_near_slack ns: $cause"
  }
  return [llength $paths]
}

# setup and hold of each corner at both periods, with the given parasitics, and the endpoint list
proc report_round {stage spef} {
  set summary $::results/${stage}_summary.txt
  set handle [open $summary w]
  foreach period $::fast_report_periods {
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
  set near [report_endpoints $::results/${stage}_endpoints.tsv]
  puts $handle "$stage endpoints within $::fast_near_slack ns $near"
  tee -quiet -file $::results/${stage}_electrical.rpt \
    {report_check_types -violators -max_slew -max_capacitance -max_fanout}
  set handle_in [open $::results/${stage}_electrical.rpt]
  set electrical [regexp -all {VIOLATED} [read $handle_in]]
  close $handle_in
  puts $handle "$stage electrical violations $electrical"
  puts "eco: $stage electrical violations $electrical"
  close $handle
}
