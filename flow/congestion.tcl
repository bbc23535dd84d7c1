source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_db $results/3_place.odb
foreach lib $slow_libs {
  read_liberty $lib
}
set ::CORE_PERIOD [lindex $periods 0]
set ::env(CORE_PERIOD) $::CORE_PERIOD
read_sdc $sdc_func
source $rc_script
set_routing_layers -signal $route_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# global route as a congestion estimate, nothing is written back
global_route -allow_congestion -verbose -congestion_report_file $results/4_congestion.rpt
estimate_parasitics -global_routing
set report $results/4_congestion_timing.rpt
tee -file $report {report_worst_slack -max -digits 3}
tee -file $report -append {report_wns -digits 3}
tee -file $report -append {report_tns -digits 3}
tee -file $report -append {report_checks -path_delay max -group_path_count 10 -format end}
tee -file $report -append {report_checks -path_delay max -fields {fanout cap slew} -digits 3}
