# steppings gbb_fix, gbb_metal and gbb_capture_fix, sourced after the base's settings

# placement and timing repair at the steppings' period
set periods {7.41}
set repair_period [env_or REPAIR_PERIOD 7.41]

# clock tree
set after_clock_tree $flow_dir/stepping/after_clock_tree.tcl

# closing
# As in gbb_lp, buffers of the closing repair take hold buffers on their nets once routed, so the repair keeps
# a wider margin than the base's and runs a second time after hold repair.
set close_period [env_or CLOSE_PERIOD 7.41]
set close_electrical_margin 15
set after_close_repair $flow_dir/lp/after_close_repair.tcl
