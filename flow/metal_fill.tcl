source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_db [env_or FILL_DATABASE ""]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# the router's extraction before fill, to compare with the one after it
extract_parasitics -ext_model_file $rcx_rules
write_spef $results/8_unfilled.spef

# windows on each layer around the old and new wires of every changed net, a via counting on its bottom and
# top metal
set window_margin [expr {round(2.0 * $dbu)}]
set windows [dict create]
set handle [open $::env(FILL_OLD_WIRES)]
gets $handle
while {[gets $handle line] >= 0} {
  lassign [split $line \t] name layer x0 y0 x1 y1
  dict lappend windows $layer [list $x0 $y0 $x1 $y1]
}
close $handle
set handle [open $::env(FILL_NETS)]
set nets [split [string trim [read $handle]] \n]
close $handle
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "fill: no net $name"
  }
  if {[$net getWire] eq "NULL"} {
    continue
  }
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      dict lappend windows [[$via getBottomLayer] getName] $box
      dict lappend windows [[$via getTopLayer] getName] $box
    } else {
      dict lappend windows [[$shape getTechLayer] getName] $box
    }
  }
}
dict for {layer boxes} $windows {
  set grown {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend grown [list [expr {$x0 - $window_margin}] [expr {$y0 - $window_margin}] [expr {$x1 + $window_margin}] \
      [expr {$y1 + $window_margin}]]
  }
  dict set windows $layer $grown
  puts "fill: $layer [llength $grown] windows"
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# the start's fill, but where it meets a window of its layer
set kept 0
set cleared 0
set handle [open $::env(FILL_START)]
set inside 0
while {[gets $handle line] >= 0} {
  if {!$inside} {
    if {[string match "FILLS *" $line]} {
      set inside 1
    }
    continue
  }
  if {[string match "END FILLS*" $line]} {
    break
  }
  if {![regexp {^\s*- LAYER (\S+)\s+RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$} $line - layer x0 y0 x1 y1]} {
    error "fill: unread line of the start's fill: $line"
  }
  set box [list $x0 $y0 $x1 $y1]
  set clear 0
  if {[dict exists $windows $layer]} {
    foreach window [dict get $windows $layer] {
      if {[overlap $box $window]} {
        set clear 1
        break
      }
    }
  }
  if {$clear} {
    incr cleared
    continue
  }
  odb::dbFill_create $block 0 0 [$tech findLayer $layer] $x0 $y0 $x1 $y1
  incr kept
}
close $handle
if {!$inside || $kept == 0} {
  error "fill: no fill read from $::env(FILL_START)"
}
puts "fill: $kept shapes kept, $cleared cleared"

# fill redrawn in each window, on its own layer alone; the fill step keeps its spacing to the fill that stays
dict for {layer boxes} $windows {
  set file $results/fill_rules_$layer.json
  if {![file exists $file]} {
    puts "fill: $layer has no fill rule, so nothing is redrawn there"
    continue
  }
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    density_fill -rules $file \
      -area [list [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
  }
}
set total [llength [$block getFills]]
puts "fill: [expr {$total - $kept}] shapes redrawn, $total in all"

write_db $results/8_fill.odb
write_def $results/gbb_filled.def

# the router's own extraction of the filled layout
extract_parasitics -ext_model_file $rcx_rules
write_spef $results/8_fill.spef
