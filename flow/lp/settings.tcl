# low-power stepping gbb_lp, sourced after the base's settings

# placement and timing repair at the stepping's own period
set periods {7.41}
set repair_period [env_or REPAIR_PERIOD 7.41]

# closing
set close_period [env_or CLOSE_PERIOD 7.41]

# clock tree
set after_clock_tree $flow_dir/lp/after_clock_tree.tcl
