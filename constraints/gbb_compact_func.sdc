# the base's functional constraints at the derivative's 7.41 ns
if {![info exists ::CORE_PERIOD] && !([info exists ::env(CORE_PERIOD)] && $::env(CORE_PERIOD) ne "")} {
  set ::CORE_PERIOD 7.41
}
source [file join [file dirname [info script]] gbb_func.sdc]

# snapshot reads
# A read register loads at the end of the second cycle after its macro's read, and the macro is not
# accessed in between, which the capture unit's assertions check in every simulation, so the macro
# output has two periods to reach it and hold is checked at the launching edge. The paths are found by
# query, and anything but the two snapshot macros and their 128 read-register bits stops the constraints.
set snap_macros [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_1024x64_c2_bm_bist"]
set snap_names [lsort [lmap cell $snap_macros { get_full_name $cell }]]
if {[llength $snap_names] != 2 || ![string match "snap_ram0*u_macro" [lindex $snap_names 0]] ||
    ![string match "snap_ram1*u_macro" [lindex $snap_names 1]]} {
  error "snapshot read exception: expected the macros of snap_ram0 and snap_ram1, found {$snap_names}"
}
set snap_outputs [get_pins -of_objects $snap_macros -filter "direction == output"]
set snap_reads [get_fanout -from $snap_outputs -endpoints_only -flat]
set read_bits 0
foreach pin $snap_reads {
  if {![string match "*u_capture*read_reg*" [get_full_name $pin]]} {
    error "snapshot read exception: the macros' outputs reach [get_full_name $pin], which is no read register"
  }
  incr read_bits
}
if {$read_bits != 128} {
  error "snapshot read exception: the macros' outputs reach $read_bits register inputs, not 128"
}
set_multicycle_path 2 -setup -from $snap_macros -to $snap_reads
set_multicycle_path 1 -hold -from $snap_macros -to $snap_reads
