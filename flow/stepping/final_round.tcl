source [file join [file dirname [file dirname [file normalize [info script]]]] settings.tcl]
set_thread_count $threads

# The closing repair times the wires as they were before it routed its own changes again. That rerouting
# left an SRAM input 42 ps short of hold at sign-off's fast corner (run metal-3) and another layout 28 ps
# short of setup, so setup sizing and hold repair run once more against sign-off's parasitics of the closed
# layout, and only their changes are routed. FINAL_LOAD_REPAIR adds a load repair before them for a layout in
# which a buffer of the closing stage drove 304 fF against 300 fF at sign-off (gbb_capture_fix, run capfix-2).
read_db $results/7_close.odb
read_libraries {slow fast}
set ::clock_tree_built 1
read_constraints $close_period
source $rc_script
set_routing_layers -signal $route_layers

set spef_dir [env_or CLOSE_SPEF_DIR ""]
if {$spef_dir eq ""} {
  error "CLOSE_SPEF_DIR names no folder of sign-off parasitics"
}
read_spef -corner slow $spef_dir/slow_1p08V_125C.spef
read_spef -corner fast $spef_dir/fast_1p32V_m40C.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# masters and places before the repair
set block [ord::get_db_block]
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental
if {[env_or FINAL_LOAD_REPAIR 0]} {
  repair_design -slew_margin $close_electrical_margin -cap_margin $close_electrical_margin
}
repair_timing -setup -skip_buffering -skip_gate_cloning -setup_margin $close_margin
repair_hold
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
detailed_placement

# nets of every added, resized or moved cell lose their wires and are routed again
set added 0
set changed 0
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)]} {
    incr added
  } elseif {$before($name) eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  } else {
    incr changed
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
puts "final round: $added cells added, $changed resized or moved, [dict size $nets] nets routed again"
global_route -end_incremental
detailed_route -output_drc $results/7_round_drc.rpt -droute_end_iter $route_iterations -verbose 1
set markers 0
if {[file exists $results/7_round_drc.rpt]} {
  set handle [open $results/7_round_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
puts "final round: $markers router violations"

filler_placement $fill_cells
global_connect
check_antennas -report_file $results/7_round_antennas.rpt

write_db $results/7_round.odb
write_def $results/7_round.def
file copy -force $results/7_round.def $results/gbb_routed.def
write_verilog $results/gbb_routed.v

extract_parasitics -ext_model_file $rcx_rules
write_spef $results/7_round.spef
read_spef $results/7_round.spef
report_periods 7_round
