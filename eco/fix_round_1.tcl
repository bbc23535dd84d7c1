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

# the round works on the change alone: cells outside its scope, and the nets that they drive, stay as they are
set scope [dict create]
set handle [open $::env(FIX_SCOPE)]
foreach name [split [read $handle] \n] {
  if {$name ne ""} {
    dict set scope $name 1
  }
}
close $handle
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[is_filler $inst] || [dict exists $scope [string map {\\ {}} [$inst getName]]]} {
    continue
  }
  $inst setDoNotTouch 1
  lappend held $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}
puts "eco: [llength $held] cells held outside the change's scope"

# sizing and buffering against sign-off's parasitics, with the tree held
record_cells
hold_clock_tree 1
remove_fillers
global_route -start_incremental
repair_design -slew_margin $eco_electrical_margin -cap_margin $eco_electrical_margin
repair_timing -setup -sequence {size buffer} -skip_last_gasp -setup_margin $eco_setup_margin
# the first pass sets apart the few read data ends that lie far behind the rest and sizes the others, so a
# second pass, timed after those sizes, takes them
repair_timing -setup -sequence {size buffer} -skip_last_gasp -setup_margin $eco_setup_margin
# hold into the SRAMs with the flow's wider margin, given as extra uncertainty at their clock pins
set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "is_clock"]
set_clock_uncertainty -hold [expr {0.05 + $sram_hold_margin - $eco_hold_margin}] $sram_clock_pins
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only
unset_clock_uncertainty -hold $sram_clock_pins
hold_clock_tree 0
foreach inst $held {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
}
place_changed_cells
finish_round fix_round_1 [round_changes]

# timing after the round, with the router's own extraction, which only shows the trend
extract_parasitics -ext_model_file $rcx_rules
write_spef $results/fix_round_1.spef
report_round after [list slow $results/fix_round_1.spef fast $results/fix_round_1.spef]
