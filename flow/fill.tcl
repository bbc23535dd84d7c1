source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

set fill_input [env_or FILL_DATABASE $results/7_close.odb]
set fill_period [env_or FILL_PERIOD 7.637]
set fill_spef [env_or FILL_SPEF ""]
if {$fill_spef eq ""} {
  error "FILL_SPEF names no slow-corner SPEF of sign-off's extraction of the unfilled layout"
}
read_db $fill_input

# the router's extraction before fill, to compare with the one after it
extract_parasitics -ext_model_file $rcx_rules
write_spef $results/8_unfilled.spef

# nets of every path within the margin of setup at the slow corner, clock nets on those paths included,
# timed on sign-off's own extraction of the unfilled layout
read_libraries slow
set ::clock_tree_built 1
read_constraints $fill_period
read_spef $fill_spef
set critical {}
set endpoints 0
foreach path_end [find_timing_paths -path_delay max -slack_max $fill_critical_slack -group_path_count 1000000 \
    -endpoint_path_count 1] {
  incr endpoints
  foreach pin [[$path_end path] pins] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      dict set critical [get_full_name $net] 1
    }
  }
}
set report [open $results/8_fill_critical.rpt w]
puts $report "core_clk period $fill_period ns, setup slack below $fill_critical_slack ns: $endpoints endpoints,\
  [dict size $critical] nets"
foreach name [lsort [dict keys $critical]] {
  puts $report $name
}
close $report
puts "fill: $endpoints endpoints within $fill_critical_slack ns of setup, [dict size $critical] nets kept clear"

# keep-out around those nets, drawn as a temporary supply net that the fill keeps its distance from:
# wider on the wire's own layer, and over the wire on the layers above and below
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set keepout [odb::dbNet_create $block fill_keepout]
$keepout setSpecial
set keepout_wire [odb::dbSWire_create $keepout ROUTED]
set fill_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set same [expr {round($fill_keepout_same * $dbu)}]
set adjacent [expr {round($fill_keepout_adjacent * $dbu)}]
set boxes 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach name [dict keys $critical] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    continue
  }
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set index [lsearch $fill_layers [[$shape getTechLayer] getName]]
    if {$index < 0} {
      continue
    }
    foreach {offset margin} [list 0 $same -1 $adjacent 1 $adjacent] {
      set layer [lindex $fill_layers [expr {$index + $offset}]]
      if {$layer eq "" || $index + $offset < 0} {
        continue
      }
      odb::dbSBox_create $keepout_wire [$tech findLayer $layer] [expr {[$shape xMin] - $margin}] \
        [expr {[$shape yMin] - $margin}] [expr {[$shape xMax] + $margin}] [expr {[$shape yMax] + $margin}] STRIPE
      incr boxes
    }
  }
}
puts "fill: $boxes keep-out boxes"

# metal fill over the whole outline, Metal1 to TopMetal1; TopMetal2 is left to the chip
set die [$block getDieArea]
set outline [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
density_fill -rules [env_or FILL_RULES $flow_dir/fill_rules.json] -area $outline
odb::dbNet_destroy $keepout
puts "fill: [llength [$block getFills]] shapes"

write_db $results/8_fill.odb
write_def $results/gbb_filled.def

# the router's own extraction of the filled layout
extract_parasitics -ext_model_file $rcx_rules
write_spef $results/8_fill.spef
