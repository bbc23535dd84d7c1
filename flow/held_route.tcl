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

# violations between held wires alone come from the clock wires that the scratch layout widens, and the final
# layout keeps those wires as they were, so only a violation that touches a routed net or no clock net counts
set routed [dict create]
set clocks [dict create]
foreach net [[ord::get_db_block] getNets] {
  set name [string map {\\ {}} [$net getName]]
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    dict set routed $name 1
  }
  if {[$net getSigType] eq "CLOCK"} {
    dict set clocks $name 1
  }
}
set markers 0
set widened 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set text [read $handle]
  close $handle
  foreach {- sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    set ours 0
    set clock 0
    foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
      set name [string map {\\ {}} $name]
      if {[dict exists $routed $name]} {
        set ours 1
      }
      if {[dict exists $clocks $name]} {
        set clock 1
      }
    }
    if {$ours || !$clock} {
      incr markers
    } else {
      incr widened
    }
  }
  incr markers [expr {[regexp -all -line {^\s*violation type:} $text] - $markers - $widened}]
}
puts "held route: $markers violations, $widened more between held wires and widened clock wires"

set antenna_count [check_antennas -report_file $results/held_route_antennas.rpt]
puts "held route: $antenna_count antenna violations"

# checks
if {$markers > 0 || $antenna_count > 0} {
  write_def $results/held_route_failed.def
  puts "held route failed, see $drc_report and $results/held_route_antennas.rpt"
  exit 1
}
write_def $::env(HELD_ROUTED)
