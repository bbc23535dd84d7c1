# low-power stepping gbb_lp, sourced after the base's settings

# placement and timing repair at the stepping's own period
set periods {7.41}
set repair_period [env_or REPAIR_PERIOD 7.41]
set after_global_place $flow_dir/lp/gate_places.tcl

# clock tree
set before_clock_tree $flow_dir/lp/before_clock_tree.tcl
set after_clock_tree $flow_dir/lp/after_clock_tree.tcl

# closing
# Buffers that the closing repair adds are routed after it and take hold buffers on their nets, so the repair
# keeps a wider margin here than the base's and runs a second time after hold repair.
set close_period [env_or CLOSE_PERIOD 7.41]
set close_electrical_margin 15
set after_close_repair $flow_dir/lp/after_close_repair.tcl
