source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

# Both corners are loaded, so that the register that the port delays refer to lies near the mean clock
# arrival at each of them. With the slow corner alone, fast-corner port paths moved by up to 9 ps.
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [set ${corner}_libs] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(HANDOFF_DATABASE)
read_spef -corner slow $::env(HANDOFF_SPEF_DIR)/slow_1p08V_125C.spef
read_spef -corner fast $::env(HANDOFF_SPEF_DIR)/fast_1p32V_m40C.spef

# the mode's own constraints at the revision's period
set mode $::env(HANDOFF_MODE)
set constraints $root_dir/constraints/gbb_$mode.sdc
set ::clock_tree_built 1
set ::CORE_PERIOD $::env(HANDOFF_PERIOD)
tee -variable messages [list read_sdc $constraints]
if {[regexp -line {not found|does nothing|matches nothing|no objects} $messages]} {
  error "constraints in $constraints match nothing"
}

set sdc $::env(HANDOFF_DIR)/gbb_$mode.sdc
write_sdc -digits 6 $sdc

# With two corners loaded every set_driving_cell is written with the slow library's name. The name is
# removed, so that a session of either corner takes the buffer from its own library.
set handle [open $sdc]
set text [read $handle]
close $handle
regsub -all -line {^set_driving_cell -library \S+ } $text {set_driving_cell } text
set handle [open $sdc w]
puts -nonewline $handle $text
close $handle
