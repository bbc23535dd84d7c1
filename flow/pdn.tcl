source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_db $results/1_floorplan.odb

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and TopMetal1 stripes, which carry the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch \
  -offset [expr {$topmetal1_pitch / 4.0}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 stripes go in a grid of their own, because in the rail grid the grid builder tries to join
# them to the parallel Metal1 rails and stops with unrepaired channels. Each stripe is centred on a
# rail of its own net, so that the rail's via stacks under it stay legal.
define_pdn_grid -name metal5 -voltage_domains CORE
add_pdn_stripe -grid metal5 -layer Metal5 -width $metal5_width -pitch $metal5_pitch \
  -spacing $metal5_spacing -offset [expr {2 * $row_height - $metal5_width / 2.0}]
add_pdn_connect -grid metal5 -layers {Metal5 TopMetal1}

# the macros' Metal4 supply pins join the Metal5 stripes that cross them
define_pdn_grid -name macros -macro -cells $grid_macros -halo 0
add_pdn_connect -grid macros -layers {Metal4 Metal5}

pdngen

# overlapping TopVia1 arrays
# Where a stripe that the grid builder adds beside the dump macros ends on a Metal5 stripe, its clipped via
# array overlaps the rail's via stack of the same net, which the router counts as a cut short.
# The smaller array of such a pair is removed.
set block [ord::get_db_block]
foreach name {VDD VSS} {
  set columns {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [set via [$box getBlockVia]] eq "NULL" || [[$via getTopLayer] getName] ne "TopMetal1"} {
        continue
      }
      lassign [$box getViaXY] x y
      set y0 inf
      set y1 -inf
      foreach cut [$via getBoxes] {
        if {[[$cut getTechLayer] getName] eq "TopVia1"} {
          set y0 [expr {min($y0, $y + [$cut yMin])}]
          set y1 [expr {max($y1, $y + [$cut yMax])}]
        }
      }
      dict lappend columns $x [list $y0 $y1 $box]
    }
  }
  dict for {x arrays} $columns {
    set arrays [lsort -real -index 0 $arrays]
    for {set i 1} {$i < [llength $arrays]} {incr i} {
      lassign [lindex $arrays [expr {$i - 1}]] lower_y0 lower_y1 lower
      lassign [lindex $arrays $i] upper_y0 upper_y1 upper
      if {$upper_y0 < $lower_y1} {
        set smaller [expr {$lower_y1 - $lower_y0 < $upper_y1 - $upper_y0 ? $lower : $upper}]
        puts "pdn: removed an overlapping TopVia1 array of $name at x [expr {$x / double([$block getDbUnitsPerMicron])}]"
        odb::dbSBox_destroy $smaller
      }
    }
  }
}

# every supply pin on a net, every net one connected grid
set block [ord::get_db_block]
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr loose
    }
  }
}
if {$loose > 0} {
  error "$loose supply pins are not connected"
}
check_power_grid -net VDD -floorplanning -error_file $results/2_pdn_VDD.rpt
check_power_grid -net VSS -floorplanning -error_file $results/2_pdn_VSS.rpt

write_db $results/2_pdn.odb
write_def $results/2_pdn.def
