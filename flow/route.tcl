source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_db $results/5_global_route.odb
read_libraries {slow fast}
set ::clock_tree_built 1
read_constraints $repair_period
source $rc_script
set_routing_layers -signal $route_layers

# detailed route
set drc_report $results/6_route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $route_iterations -verbose 1
set markers 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
puts "detailed route: $markers violations"
check_antennas -report_file $results/6_route_antennas.rpt

# written before extraction, which drops the router's patches
write_db $results/6_route.odb
write_def $results/6_route.def
file copy -force $results/6_route.def $results/gbb_routed.def
write_verilog $results/gbb_routed.v

extract_parasitics -ext_model_file $rcx_rules
write_spef $results/6_route.spef
read_spef $results/6_route.spef
report_design_area
report_periods 6_route
