# Round 3 of the 143.27 MHz speed grade: sizing with a wider setup margin on round 2's layout, timed by
# sign-off's parasitics of that layout. Round 2 left +0.023 ns at sign-off, which the project's own timer
# of the filled layout read as -0.003 ns (run fast-3), so the round aims at 0.08 ns, and a layout that
# already has it is written unchanged.
source [file join [file dirname [info script]] fast_steps.tcl]

set eco_setup_margin 0.08

read_db $eco_database
read_libraries {slow fast}
set ::clock_tree_built 1
source $rc_script
set_routing_layers -signal $route_layers
report_round before $eco_spef

record_cells
hold_clock_tree 1
remove_fillers
global_route -start_incremental
repair_timing -setup -sequence {size} -skip_last_gasp -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only
hold_clock_tree 0
place_changed_cells
finish_round fast_round_3 [round_changes]

# timing after the round, with the router's own extraction, which only shows the trend
extract_parasitics -ext_model_file $rcx_rules
write_spef $results/fast_round_3.spef
report_round after [list slow $results/fast_round_3.spef fast $results/fast_round_3.spef]
