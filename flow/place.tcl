source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_db $results/2_pdn.odb
foreach lib $slow_libs {
  read_liberty $lib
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
read_constraints [lindex $periods 0]
source $rc_script
set_routing_layers -signal $signal_layers

# scan flops swapped in before the cells are placed
set scan_swap $flow_dir/scan_swap.tcl
if {[file exists $scan_swap]} {
  source $scan_swap
  global_connect
}

global_placement -timing_driven -density $place_density

set scan_stitch $flow_dir/scan_stitch.tcl
if {[file exists $scan_stitch]} {
  set ::env(SCAN_CHAIN_REPORT) $results/scan_chains.tsv
  source $scan_stitch
  global_connect
}

# every endpoint constrained, scan pins included
tee -variable setup_messages {check_setup -verbose}
if {[string trim $setup_messages] ne ""} {
  error "constraint check failed"
}


estimate_parasitics -placement
repair_design
detailed_placement
file delete $results/3_place_check.rpt
check_placement -verbose -report_file_name $results/3_place_check.rpt
if {[file exists $results/3_place_check.rpt] && [file size $results/3_place_check.rpt] > 0} {
  error "placement is not legal, see $results/3_place_check.rpt"
}
check_power_grid -net VDD -error_file $results/3_place_VDD.rpt
check_power_grid -net VSS -error_file $results/3_place_VSS.rpt

write_db $results/3_place.odb
write_def $results/3_place.def
write_verilog $results/3_place.v

# slow-corner timing at each period
estimate_parasitics -placement
report_design_area
foreach period $periods {
  if {$period != [lindex $periods 0]} {
    read_constraints $period
  }
  set report $results/3_place_timing_$period.rpt
  set handle [open $report w]
  puts $handle "core_clk period $period ns"
  close $handle
  tee -file $report -append {report_worst_slack -max -digits 3}
  tee -file $report -append {report_wns -digits 3}
  tee -file $report -append {report_tns -digits 3}
  tee -file $report -append {report_checks -path_delay max -group_path_count 10 -format end}
  tee -file $report -append {report_checks -path_delay max -fields {fanout cap slew} -digits 3}
}
