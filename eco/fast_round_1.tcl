# Round 1 of the 143.27 MHz speed grade on the closed base. Round 0, the base timed at 6.98 ns, misses
# setup on the state RAMs' read data into the sequencer's read register (long wires behind small
# repeaters), on a few lane accumulator and extrapolator paths, and nowhere else (runs/eco_fast.rst):
# every one of them lies in logic that sizing and buffering can speed up, so this round sizes and
# buffers against sign-off's parasitics of round 0, with the clock tree held, then repairs hold.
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
