source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $netlist
link_design gbb

# core fixed at the rtl freeze, from 56% starting utilization of the frozen netlist
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height [expr {100.0 * $utilization}]]
if {abs($utilization - $target_utilization) > 0.01} {
  error "the netlist fills [format %.1f%% [expr {100.0 * $utilization}]] of the frozen core, not $target_utilization"
}

set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_x1 + $core_margin_x}] [expr {$core_y1 + $core_margin_y}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
set core_box [$block getCoreArea]
if {abs([$core_box xMax] - $core_x1 * $dbu) > 1 || abs([$core_box yMax] - $core_y1 * $dbu) > 1} {
  error "core snapped away from $core_x1 $core_y1"
}

# tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal $signal_layers

# macros by name
proc macro_of {wrapper} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "${wrapper}\[./\]*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro inside $wrapper, found [llength $found]"
  }
  return [lindex $found 0]
}

proc macro_size {wrapper} {
  set master [[macro_of $wrapper] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc put_macro {wrapper x y orient} {
  set x [expr {0.48 * floor($x / 0.48 + 1e-6)}]
  set y [expr {0.005 * round($y / 0.005)}]
  place_macro -macro_name [[macro_of $wrapper] getName] -location [list $x $y] -orientation $orient -exact
  lappend ::macro_boxes($wrapper) $x $y
}

lassign [macro_size snap_ram0] snap_width snap_height
lassign [macro_size dump_ram0] dump_width dump_height
set pair_height [expr {2 * $snap_height + $snap_channel}]
set stack_height [expr {4 * $pair_height + 3 * $back_to_back_gap}]
if {$stack_height > $core_height} {
  error "snapshot column of $stack_height um does not fit the core height of $core_height um"
}
if {2 * $snap_width + 100.0 > $core_width} {
  error "core of $core_width um leaves no centre band between the macro columns"
}

# west column of snapshot pairs, MX below and R0 above each channel
set stack_y0 [expr {$core_y0 + $row_height * floor(($core_height - $stack_height) / 2.0 / $row_height)}]
for {set pair 0} {$pair < 4} {incr pair} {
  set y [expr {$stack_y0 + $pair * ($pair_height + $back_to_back_gap)}]
  put_macro snap_ram[expr {2 * $pair}] $core_x0 $y MX
  put_macro snap_ram[expr {2 * $pair + 1}] $core_x0 [expr {$y + $snap_height + $snap_channel}] R0
}
set stack_y1 [expr {$stack_y0 + $stack_height}]
set west_edge [expr {$core_x0 + $snap_width}]

# east column with the state pair at the north edge and the dump macros on its west side
set east_x [expr {0.48 * ceil(($core_x1 - $snap_width) / 0.48)}]
if {$east_x + $snap_width > $core_x1 + 1e-6} {
  set east_x [expr {0.48 * floor(($core_x1 - $snap_width) / 0.48)}]
}
put_macro state_ram0 $east_x [expr {$core_y1 - $snap_height}] R0
put_macro state_ram1 $east_x [expr {$core_y1 - 2 * $snap_height - $state_channel}] MX
put_macro dump_ram2 $east_x $core_y0 MX
put_macro dump_ram1 $east_x [expr {$core_y0 + $dump_height + $dump_channel}] R0
put_macro dump_ram0 $east_x [expr {$core_y0 + 2 * $dump_height + $dump_channel + $back_to_back_gap}] MX
set state_y0 [expr {$core_y1 - 2 * $snap_height - $state_channel}]
set dump_y1 [expr {$core_y0 + 3 * $dump_height + $dump_channel + $back_to_back_gap}]
if {$dump_y1 + 100.0 > $state_y0} {
  error "east column leaves no room for the register port logic"
}

# macro legality
set grid [expr {round(0.005 * $dbu)}]
set core_box [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getOrient] ni {R0 MX}} {
    error "$name is turned to [$inst getOrient]"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "$name lies off the manufacturing grid"
  }
  if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] ||
      [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
    error "$name lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "$name overlaps [$other getName]"
    }
  }
  $inst setPlacementStatus FIRM
}

# rows around the macros
cut_rows -halo_width_x $side_halo -halo_width_y $pin_side_halo

# keep-outs between back-to-back macros
for {set pair 0} {$pair < 3} {incr pair} {
  set y [expr {$stack_y0 + ($pair + 1) * $pair_height + $pair * $back_to_back_gap}]
  create_blockage -region [list $core_x0 $y [expr {$west_edge + $side_halo}] [expr {$y + $back_to_back_gap}]]
}
set y [expr {$core_y0 + 2 * $dump_height + $dump_channel}]
create_blockage -region [list [expr {$east_x - $side_halo}] $y $core_x1 [expr {$y + $back_to_back_gap}]]

# pin channels
# Every wire of a macro pair leaves its channel by the mouth towards the logic. Soft blockages keep the
# snapshot channels' mouths free of cells, and the whole state channel, whose interior the placer
# otherwise fills with extrapolator logic whose wires then cross the mouth too.
for {set pair 0} {$pair < 4} {incr pair} {
  set y [expr {$stack_y0 + $pair * ($pair_height + $back_to_back_gap) + $snap_height}]
  create_blockage -region [list [expr {$west_edge - $mouth_depth}] $y [expr {$west_edge + $side_halo}] [expr {$y + $snap_channel}]] -soft
}
set channel_y0 [expr {$core_y1 - $snap_height - $state_channel}]
set channel_y1 [expr {$core_y1 - $snap_height}]
create_blockage -region [list [expr {$east_x - $side_halo}] $channel_y0 $core_x1 $channel_y1] -soft

# pins by edge
set band_x0 [expr {$west_edge + 20.0}]
set band_x1 [expr {$east_x - 20.0}]
set_io_pin_constraint -pin_names [get_ports {fe_*}] \
  -region [format "left:%.2f-%.2f" [expr {$core_y0 + 5.0}] [expr {$stack_y0 - 5.0}]]
set_io_pin_constraint -pin_names [get_ports {gap_*}] \
  -region [format "top:%.2f-%.2f" [expr {max($band_x0, $east_x - 320.0)}] $band_x1]
set_io_pin_constraint -pin_names [get_ports {reg_* irq epoch}] \
  -region [format "right:%.2f-%.2f" [expr {$dump_y1 + 20.0}] [expr {$state_y0 - 20.0}]]
set_io_pin_constraint -pin_names [get_ports {clk rst_n scan_* test_mode}] \
  -region [format "bottom:%.2f-%.2f" $band_x0 $band_x1]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
if {[info exists after_floorplan]} {
  source $after_floorplan
}

report_design_area
write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
