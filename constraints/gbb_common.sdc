if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# clock margins
# setup uncertainty is 3% of the period, rounded up to 10 ps, and never below the specification's 0.23 ns for
# core_clk, which is more than 3% of the fastest revision's period
set_clock_uncertainty -setup [expr {max(0.23, ceil($core_period * 3.0 - 1e-6) / 100.0)}] [get_clocks core_clk]
set_clock_uncertainty -setup [expr {ceil($port_period * 3.0 - 1e-6) / 100.0}] [get_clocks port_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk port_clk}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
# A timing view of the block is written without the input drivers, because the chip's own driver
# would otherwise be counted twice, once in the view's arcs and once at the chip level.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set port_reference [at_mean_arrival port_clk]

# front end samples
set front_end [get_ports {fe_i[*] fe_q[*] fe_valid fe_window}]
set_input_delay {*}$core_reference -max [expr {0.4049 * $core_period}] $front_end
set_input_delay {*}$core_reference -min 0.0 $front_end

# gap link
set gap_inputs [get_ports {gap_data[*] gap_valid}]
set_input_delay {*}$core_reference -max [expr {0.4859 * $core_period}] $gap_inputs
set_input_delay {*}$core_reference -min 0.0 $gap_inputs
set_output_delay {*}$core_reference -max [expr {0.4859 * $core_period}] [get_ports gap_ready]
set_output_delay {*}$core_reference -min 0.0 [get_ports gap_ready]

# interrupt and epoch
set events [get_ports {irq epoch}]
set_output_delay {*}$core_reference -max [expr {0.4859 * $core_period}] $events
set_output_delay {*}$core_reference -min 0.0 $events

# register port
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$port_reference -max [expr {0.45 * $port_period}] $register_inputs
set_input_delay {*}$port_reference -min 0.0 $register_inputs
set_output_delay {*}$port_reference -max [expr {0.45 * $port_period}] $register_outputs
set_output_delay {*}$port_reference -min 0.0 $register_outputs

# clock crossings
# core_clk and port_clk are asynchronous: every path between them ends at a two-flop synchronizer or is data that a synchronized handshake holds still, so it is bounded to one core period of the fastest revision that the constraints time ($crossing_bound, set in the mode's file)
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks port_clk]
# no hold relation exists between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks port_clk]
# bounded like the other direction, for the same reason
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks port_clk] -to [get_clocks core_clk]
# no hold relation exists between asynchronous clocks
set_false_path -hold -from [get_clocks port_clk] -to [get_clocks core_clk]

# resets
# the resets carry a zero delay only so that every input has one; the bound below replaces its clocked check
set_input_delay 0.0 -clock core_clk [get_ports rst_n]
set_input_delay 0.0 -clock port_clk [get_ports reg_rst_n]
# Each reset asserts its own domain asynchronously and is released through a reset synchronizer there; its copy in the
# other domain is a two-flop synchronizer that asserts and releases on that domain's clock. So only the delay from
# each reset port to every reset pin and synchronizer input is bounded.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# an asynchronous input has no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
