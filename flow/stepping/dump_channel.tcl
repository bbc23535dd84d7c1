# gbb_metal's floorplan hook, sourced at the end of the floorplan: the base's pin places, then a soft
# blockage over the dump pair's channel, as the floorplan sets over the state channel. It spans the
# channel between the macros' west halo and their east edge, so that the east strip stays open.
source [file join [file dirname [info script]] .. pins.tcl]
set dump_channel_y0 [expr {$core_y0 + $dump_height}]
create_blockage -region [list [expr {$east_x - $side_halo}] $dump_channel_y0 [expr {$east_x + $dump_width}] \
  [expr {$dump_channel_y0 + $dump_channel}]] -soft
