source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

# one corner a session, since a view written with several corners loaded takes the slow delays
set corner [env_or HANDOFF_CORNER slow]
set corner_name [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set handoff $::env(HANDOFF_DIR)
file mkdir $handoff

read_db $::env(HANDOFF_DATABASE)
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_spef $::env(HANDOFF_SPEF_DIR)/$corner_name.spef

# functional mode at the revision's period, without the assumed input drivers
set ::clock_tree_built 1
set ::timing_view 1
read_constraints $::env(HANDOFF_PERIOD)
write_timing_model -library_name $::env(HANDOFF_NAME)_$corner_name $handoff/gbb_$corner_name.lib

# abstract and netlist once, with the slow corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $handoff/gbb.lef
  write_verilog $handoff/gbb.v
}
