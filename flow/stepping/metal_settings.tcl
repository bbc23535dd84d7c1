# stepping gbb_metal (its ID stepping), sourced after the base's settings: the steppings' settings, and a
# floorplan hook that keeps the dump pair's channel free of cells. Without it the placer filled that
# channel with the result buffer's muxes, whose wires to registers west of it crossed the channel's west
# mouth: 108 Metal3 wires at x 1505 um against the 106 of the plan's channel rule, 104 of them to no pin
# of a dump macro.
source [file join [file dirname [info script]] settings.tcl]
set after_floorplan [file join [file dirname [info script]] dump_channel.tcl]
