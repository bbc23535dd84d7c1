source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

# one corner a session, since a view written with several corners loaded takes the slow delays
set corner [env_or HANDOFF_CORNER slow]
set corner_name [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set handoff [env_or HANDOFF_DIR $results/handoff]
set spef_dir [env_or HANDOFF_SPEF_DIR ""]
file mkdir $handoff

read_db $results/7_close.odb
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
set ::clock_tree_built 1
set ::timing_view 1
read_constraints $close_period
read_spef $spef_dir/$corner_name.spef
write_timing_model -library_name gbb_$corner_name $handoff/gbb_$corner_name.lib

# the abstract and the netlist once, with the slow corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $handoff/gbb.lef
  write_verilog $handoff/gbb.v
}
