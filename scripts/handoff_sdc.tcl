source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

# One corner a session, since the port delays refer to the register nearest the mean clock arrival
# at the corner loaded. With both corners loaded one register served both, and the slow corner's port
# paths moved by up to 7.8 ps. This timer is sign-off's own: the router's took another register at the
# fast corner (5.17 ps).
set corner $::env(HANDOFF_CORNER)
set corner_name [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design gbb
read_spef $::env(HANDOFF_SPEF_DIR)/$corner_name.spef

# mode constraints at the revision's period
set mode $::env(HANDOFF_MODE)
set constraints [expr {$mode eq "func" ? $sdc_func : "$root_dir/constraints/gbb_$mode.sdc"}]
set ::clock_tree_built 1
set ::CORE_PERIOD $::env(HANDOFF_PERIOD)
sta::redirect_string_begin
set failed [catch {read_sdc $constraints} error]
set messages [sta::redirect_string_end]
if {$failed || [string trim $messages] ne ""} {
  puts "$messages$error"
  error "constraints in $constraints gave messages"
}

# named after the corner's Liberty view
set sdc $::env(HANDOFF_DIR)/gbb_${mode}_$corner_name.sdc
write_sdc -digits 6 $sdc

# Remove the date line, so that a rebuild gives the same bytes, and the library name of the driving
# cell, so that a chip session with the kit's library under another name still finds the buffer.
set handle [open $sdc]
set text [read $handle]
close $handle
set dated [regsub -all -line {^# (Mon|Tue|Wed|Thu|Fri|Sat|Sun) [^\n]*\n} $text {} text]
if {$dated != 1} {
  error "expected one date line in $sdc, found $dated"
}
regsub -all -line {^set_driving_cell -library \S+ } $text {set_driving_cell } text

# The written file keeps no comment, so the reason given for the multicycle paths in the constraints is
# put back above the first of them.
set multicycle [string first "\nset_multicycle_path" $text]
if {$multicycle >= 0} {
  set handle [open $constraints]
  set source [read $handle]
  close $handle
  set reason {}
  foreach block [regexp -all -inline {(?:#[^\n]*\n)+(?:[^#\n][^\n]*\n)*} $source] {
    if {[string match "*set_multicycle_path*" $block]} {
      append reason [join [regexp -all -inline -line {^#.*$} $block] \n] \n
    }
  }
  if {$reason eq ""} {
    error "$constraints gives no reason above its multicycle paths"
  }
  set text "[string range $text 0 $multicycle]$reason[string range $text [expr {$multicycle + 1}] end]"
}
set handle [open $sdc w]
puts -nonewline $handle $text
close $handle
puts "wrote $sdc"
