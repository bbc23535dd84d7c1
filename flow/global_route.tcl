source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_db $results/4_cts.odb
read_libraries {slow fast}
set ::clock_tree_built 1
read_constraints $repair_period
source $rc_script
set_routing_layers -signal $route_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# global route
set congestion_report $results/5_global_route_congestion.rpt
file delete $congestion_report
global_route -allow_congestion -verbose -congestion_report_file $congestion_report

# repair on global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup
repair_hold
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_periods 5_global_route

# antennas
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_antennas -report_file $results/5_global_route_antennas.rpt

# fill
filler_placement $fill_cells
global_connect
file delete $results/5_global_route_check.rpt
check_placement -verbose -report_file_name $results/5_global_route_check.rpt
if {[file exists $results/5_global_route_check.rpt] && [file size $results/5_global_route_check.rpt] > 0} {
  error "placement is not legal after fill, see $results/5_global_route_check.rpt"
}

set overflow 0
if {[file exists $congestion_report]} {
  set handle [open $congestion_report]
  set overflow [regexp -all {violation type:} [read $handle]]
  close $handle
}
puts "global route: $overflow overflowing gcell edges"

write_db $results/5_global_route.odb
write_def $results/5_global_route.def
if {$overflow > 0} {
  error "global route leaves $overflow overflowing gcell edges, see $congestion_report"
}
