source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_db $results/3_place.odb
read_libraries {slow fast}
read_constraints $repair_period
source $rc_script
set_routing_layers -signal $signal_layers

# scan enable tree
# The functional constraints hold scan_en by case analysis, which keeps its net out of every repair.
# The case is lifted for one repair of slew and fanout, so that the enable gets a buffer tree of its own.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
read_constraints $repair_period
detailed_placement

if {[info exists before_clock_tree]} {
  source $before_clock_tree
}

# clock trees
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -distance_between_buffers $clock_buffer_distance \
  -max_skew $clock_max_skew
set ::clock_tree_built 1
read_constraints $repair_period
detailed_placement

# setup repair with the tree's latencies
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup

# hold repair
repair_hold
detailed_placement

if {[info exists after_clock_tree]} {
  source $after_clock_tree
}

file delete $results/4_cts_check.rpt
check_placement -verbose -report_file_name $results/4_cts_check.rpt
if {[file exists $results/4_cts_check.rpt] && [file size $results/4_cts_check.rpt] > 0} {
  error "placement is not legal after the clock tree, see $results/4_cts_check.rpt"
}

write_db $results/4_cts.odb
write_def $results/4_cts.def

estimate_parasitics -placement
report_design_area
report_periods 4_cts
