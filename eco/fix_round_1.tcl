source [file join [file dirname [info script]] round_steps.tcl]

read_db $eco_database
read_libraries {slow fast}
set ::clock_tree_built 1
source $rc_script
set_routing_layers -signal $route_layers
report_round before $eco_spef

# a round with nothing to fix changes nothing
if {[round_misses] == 0} {
  puts "eco: nothing to fix"
  write_round {}
  exit
}

# sizing and buffering against sign-off's parasitics, with the tree held
record_cells
hold_clock_tree 1
remove_fillers
global_route -start_incremental
repair_design -slew_margin $eco_electrical_margin -cap_margin $eco_electrical_margin
repair_timing -setup -sequence {size buffer} -skip_last_gasp -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only
hold_clock_tree 0
place_changed_cells
finish_round fix_round_1 [round_changes]

# timing after the round, with the router's own extraction, which only shows the trend
extract_parasitics -ext_model_file $rcx_rules
write_spef $results/fix_round_1.spef
report_round after [list slow $results/fix_round_1.spef fast $results/fix_round_1.spef]
