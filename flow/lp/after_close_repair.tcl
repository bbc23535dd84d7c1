# a second pass of load repair and hold repair
# Hold repair puts its delay cells on nets that the load repair has just buffered, and in runs lp-1 and lp-2
# a buffer of that repair then drove up to 313 fF against its 300 fF limit at sign-off.
repair_design -slew_margin $close_electrical_margin -cap_margin $close_electrical_margin
repair_hold
repair_timing -setup -skip_buffering -skip_gate_cloning -setup_margin $close_margin
