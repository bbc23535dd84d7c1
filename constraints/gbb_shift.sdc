set core_period 40.0
set port_period 40.0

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
