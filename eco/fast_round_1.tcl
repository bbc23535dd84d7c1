# Round 1 of the 143.27 MHz speed grade: sizing and buffering, then hold repair
source [file join [file dirname [info script]] fast_steps.tcl]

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

record_cells
hold_clock_tree 1
remove_fillers
global_route -start_incremental
repair_design -slew_margin $eco_electrical_margin -cap_margin $eco_electrical_margin
repair_timing -setup -sequence {size buffer} -skip_last_gasp -setup_margin $eco_setup_margin
# the parasitics are sign-off's own, so the wider hold margin of the flow at the SRAM inputs, which
# covers the estimates before routing, is not added here
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only
hold_clock_tree 0
place_changed_cells
finish_round fast_round_1 [round_changes]

# timing after the round, with the router's own extraction, which only shows the trend: the next
# round's report before, on sign-off's parasitics, is the binding one
extract_parasitics -ext_model_file $rcx_rules
write_spef $results/fast_round_1.spef
report_round after [list slow $results/fast_round_1.spef fast $results/fast_round_1.spef]
