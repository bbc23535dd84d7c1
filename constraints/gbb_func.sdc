set core_period 7.637
if {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
}
if {[info exists ::CORE_PERIOD]} {
  set core_period $::CORE_PERIOD
}
set port_period 20.0

# core clock
create_clock -name core_clk -period $core_period [get_ports clk]

# register port clock
create_clock -name port_clk -period $port_period [get_ports reg_clk]

# scan shift is off and the reset synchronizers are in use in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] gbb_common.sdc]

# scan ports
# scan data moves only in shift, which the shift mode times; the scan inputs are bounded rather than cut so that the chain heads stay timed
set_max_delay 7.41 -from [get_ports {scan_in[*]}]
# scan outputs carry chain data only in shift
set_false_path -to [get_ports {scan_out[*]}]
