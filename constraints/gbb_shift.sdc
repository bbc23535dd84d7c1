set core_period 40.0
set port_period 40.0

# the bound on every clock crossing and asynchronous input: one core period of the fastest revision that
# these constraints time, 7.41 ns (135.04 MHz) unless CROSSING_BOUND gives another
set crossing_bound 7.41
if {[info exists ::env(CROSSING_BOUND)]} {
  set crossing_bound $::env(CROSSING_BOUND)
}
if {[info exists ::CROSSING_BOUND]} {
  set crossing_bound $::CROSSING_BOUND
}

# shift clock on both clock ports
create_clock -name core_clk -period $core_period [get_ports clk]
create_clock -name port_clk -period $port_period [get_ports reg_clk]

# scan shift holds every scan mux on the chain input and bypasses the reset synchronizers
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] gbb_common.sdc]

# functional ports
# every flop loads its chain neighbour in shift, so nothing that enters or leaves by a functional port is captured
set_false_path -from [get_ports {fe_* gap_data[*] gap_valid reg_req reg_we reg_addr[*] reg_wdata[*]}]
# same reason as the functional inputs
set_false_path -to [get_ports {gap_ready irq epoch reg_ack reg_rdata[*]}]

# scan data
# chains 0 to 6 run on the core clock and chain 7 on the port clock
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_reference -max [expr {0.40 * $core_period}] $core_scan_in
set_input_delay {*}$core_reference -min 0.0 $core_scan_in
set_output_delay {*}$core_reference -max [expr {0.40 * $core_period}] $core_scan_out
set_output_delay {*}$core_reference -min 0.0 $core_scan_out
set_input_delay {*}$port_reference -max [expr {0.40 * $port_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$port_reference -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$port_reference -max [expr {0.40 * $port_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$port_reference -min 0.0 [get_ports {scan_out[7]}]
