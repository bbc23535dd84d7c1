source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_db $results/2_pdn.odb
read_libraries
read_constraints $repair_period
source $rc_script
set_routing_layers -signal $signal_layers

# scan flops swapped in before the cells are placed
set scan_swap $flow_dir/scan_swap.tcl
if {[file exists $scan_swap]} {
  source $scan_swap
  global_connect
  # a derivative's own steps on the scan flops
  if {[info exists after_scan_swap]} {
    source $after_scan_swap
  }
}

# Timing-driven placement may buffer the net between the two stages of a synchronizer, which hides the
# pair from the scan stitch, so those nets are held while the cells are placed.
set synchronizer_nets [get_nets *.meta]
set_dont_touch $synchronizer_nets
global_placement -timing_driven -density $place_density
unset_dont_touch $synchronizer_nets
if {[info exists after_global_place]} {
  source $after_global_place
}

set scan_stitch $flow_dir/scan_stitch.tcl
if {[file exists $scan_stitch]} {
  set ::env(SCAN_CHAIN_REPORT) $results/scan_chains.tsv
  source $scan_stitch
  global_connect
}

# every endpoint constrained, scan pins included
tee -variable setup_messages {check_setup -verbose}
if {[string trim $setup_messages] ne ""} {
  error "constraint check failed"
}

# port buffers and timing repair at the slow corner, then legalization
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup
detailed_placement
file delete $results/3_place_check.rpt
check_placement -verbose -report_file_name $results/3_place_check.rpt
if {[file exists $results/3_place_check.rpt] && [file size $results/3_place_check.rpt] > 0} {
  error "placement is not legal, see $results/3_place_check.rpt"
}
check_power_grid -net VDD -error_file $results/3_place_VDD.rpt
check_power_grid -net VSS -error_file $results/3_place_VSS.rpt

write_db $results/3_place.odb
write_def $results/3_place.def
write_verilog $results/3_place.v

estimate_parasitics -placement
report_design_area
report_periods 3_place
