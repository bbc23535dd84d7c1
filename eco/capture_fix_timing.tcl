# slack of the window-sample term's endpoints before routing, one corner a session: sign-off's parasitics for
# every net that the change leaves alone, and the placement estimate for the changed and new nets
source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]
set_thread_count $threads

set corner [env_or CAPFIX_CORNER slow]
read_db $::env(CAPFIX_TIMING_DATABASE)
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
set ::clock_tree_built 1
read_constraints 7.41
source $rc_script
estimate_parasitics -placement
read_spef $::env(CAPFIX_TIMING_SPEF)

set report [open $::env(CAPFIX_TIMING_REPORT) w]
puts $report "corner $corner"
puts $report "wns [format %.3f [sta::worst_slack -max]] tns [format %.3f [sta::total_negative_slack -max]]"
puts $report "whs [format %.3f [sta::worst_slack -min]] ths [format %.3f [sta::total_negative_slack -min]]"
# the worst paths through the term itself, which the later window-open decision hides at most endpoints
set term [get_nets $::env(CAPFIX_TERM)]
if {[llength $term] != 1} {
  error "capture_fix: no net $::env(CAPFIX_TERM)"
}
set setup [find_timing_paths -through $term -path_delay max]
set hold [find_timing_paths -through $term -path_delay min]
if {[llength $setup] != 1 || [llength $hold] != 1} {
  error "capture_fix: no path through $::env(CAPFIX_TERM)"
}
puts $report "term $::env(CAPFIX_TERM) [format %.3f [get_property $setup slack]] [format %.3f [get_property $hold slack]]"
set handle [open $::env(CAPFIX_ENDPOINTS)]
set pins {}
foreach name [split [string trim [read $handle]] \n] {
  set pin [get_pins $name]
  if {[llength $pin] != 1} {
    error "capture_fix: no pin $name"
  }
  lappend pins $pin
  puts $report "$name [format %.3f [get_property $pin slack_max]] [format %.3f [get_property $pin slack_min]]"
}
close $handle
close $report
tee -file $::env(CAPFIX_TIMING_REPORT).paths [list report_checks -path_delay max -through $term -fields {cap slew} -digits 3]
tee -file $::env(CAPFIX_TIMING_REPORT).paths -append [list report_checks -path_delay min -through $term -fields {cap slew} -digits 3]
