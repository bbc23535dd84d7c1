source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(HELD_DEF)

# changed nets alone
# every other net is special in this design, so the router sees its wires as fixed shapes and
# neither moves nor reroutes them
set held_layers [env_or HELD_LAYERS Metal1-Metal3]
lassign [split $held_layers -] bottom_layer top_layer
set_routing_layers -signal $held_layers
global_route -allow_congestion -congestion_report_file $results/held_congestion.rpt

# the antenna cure is kept to metal bridges, because a repeater or diode would change the base layers
set drc_report $results/held_route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $route_iterations \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -bridge_antennas -no_timing -verbose 1
set markers 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
puts "held route: $markers violations"

set antenna_count [check_antennas -report_file $results/held_route_antennas.rpt]
puts "held route: $antenna_count antenna violations"

# checks
if {$markers > 0 || $antenna_count > 0} {
  write_def $results/held_route_failed.def
  puts "held route failed, see $drc_report and $results/held_route_antennas.rpt"
  exit 1
}
write_def $::env(HELD_ROUTED)
