source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

foreach lib [set $::env(CORNER)_libs] {
  read_liberty $lib
}
read_verilog $::env(TIMING_NETLIST)
link_design gbb
read_spef $::env(SPEF)

# The project's own constraints need the built tree and the period, the written ones need nothing.
if {[info exists ::env(CORE_PERIOD)]} {
  set ::clock_tree_built 1
  set ::CORE_PERIOD $::env(CORE_PERIOD)
}
sta::redirect_string_begin
set failed [catch {read_sdc $::env(SDC)} error]
set messages [sta::redirect_string_end]
foreach line [split $messages \n] {
  if {[string trim $line] ne ""} {
    puts "sdc_message $line"
  }
}
if {$failed} {
  puts "sdc_message $error"
  exit 1
}

# the same analysis settings as sign-off's timing sessions
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $::env(SPEF)

# ports without delays, endpoints without a check, loops
sta::redirect_string_begin
check_setup -verbose
set unconstrained [sta::redirect_string_end]
foreach line [split $unconstrained \n] {
  if {[string trim $line] ne ""} {
    puts "unconstrained [string trim $line]"
  }
}

# every endpoint at its worst path, marked where that path starts or ends at a port
set endpoints [open $::env(ENDPOINTS) w]
foreach {side check} {max setup min hold} {
  set worst {}
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
    set pin [get_full_name [$path_end pin]]
    set slack [$path_end slack]
    set port [expr {[[$path_end pin] is_top_level_port] || [[get_property $path_end startpoint] is_top_level_port]}]
    if {![dict exists $worst $pin] || $slack < [lindex [dict get $worst $pin] 0]} {
      dict set worst $pin [list $slack $port]
    }
  }
  set total 0.0
  dict for {pin entry} $worst {
    lassign $entry slack port
    puts $endpoints [format "%s %s %.6f %d" $check $pin [expr {$slack * 1e9}] $port]
    set total [expr {$total + min(0.0, $slack)}]
  }
  if {[dict size $worst] == 0} {
    puts "figure $check none"
    continue
  }
  set least [tcl::mathfunc::min {*}[lmap entry [dict values $worst] {lindex $entry 0}]]
  puts [format "figure %s wns %.6f tns %.6f endpoints %d" $check [expr {$least * 1e9}] [expr {$total * 1e9}] [dict size $worst]]
}
close $endpoints
