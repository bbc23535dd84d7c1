set core_period 7.637
if {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
}
if {[info exists ::CORE_PERIOD]} {
  set core_period $::CORE_PERIOD
}
set port_period 20.0

# the bound on every clock crossing and asynchronous input: one core period of the fastest revision that
# these constraints time, 7.41 ns (135.04 MHz) unless CROSSING_BOUND gives another
set crossing_bound 7.41
if {[info exists ::env(CROSSING_BOUND)]} {
  set crossing_bound $::env(CROSSING_BOUND)
}
if {[info exists ::CROSSING_BOUND]} {
  set crossing_bound $::CROSSING_BOUND
}

# core clock
create_clock -name core_clk -period $core_period [get_ports clk]

# register port clock
create_clock -name port_clk -period $port_period [get_ports reg_clk]

# scan shift is off and the reset synchronizers are in use in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] gbb_common.sdc]

# scan ports
set_input_delay 0.0 -clock core_clk [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay 0.0 -clock port_clk [get_ports {scan_in[7]}]
set_output_delay 0.0 -clock core_clk [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay 0.0 -clock port_clk [get_ports {scan_out[7]}]
# scan data moves only in shift, which the shift mode times; here the scan inputs keep a zero delay under a bound rather than a cut, so that the chain heads stay timed
set_max_delay $crossing_bound -from [get_ports {scan_in[*]}]
# scan outputs carry chain data only in shift
set_false_path -to [get_ports {scan_out[*]}]
