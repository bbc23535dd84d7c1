source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_db [env_or FILL_DATABASE ""]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# the router's extraction before fill, to compare with the one after it
extract_parasitics -ext_model_file $rcx_rules
write_spef $results/8_unfilled.spef

# shapes that the change added or removed on each layer, a via counting on its bottom and top metal; wires
# that a changed net keeps are left out, so their layers' fill stays as it was
set old [dict create]
set handle [open $::env(FILL_OLD_WIRES)]
gets $handle
while {[gets $handle line] >= 0} {
  lassign [split $line \t] name layer x0 y0 x1 y1
  dict set old [list $layer $x0 $y0 $x1 $y1] 1
}
close $handle
set new [dict create]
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
      dict set new [list [[$via getBottomLayer] getName] {*}$box] 1
      dict set new [list [[$via getTopLayer] getName] {*}$box] 1
    } else {
      dict set new [list [[$shape getTechLayer] getName] {*}$box] 1
    }
  }
}
set added [dict create]
set removed 0
foreach key [dict keys $new] {
  if {![dict exists $old $key]} {
    dict lappend added [lindex $key 0] [lrange $key 1 end]
  }
}
foreach key [dict keys $old] {
  if {![dict exists $new $key]} {
    incr removed
  }
}
dict for {layer boxes} $added {
  puts "fill: $layer [llength $boxes] shapes added"
}
puts "fill: $removed shapes removed, their fill left as it was"

# an added shape clears the start's fill within the fill's own spacing to other metal
set windows [dict create]
dict for {layer boxes} $added {
  set file $results/fill_rules_$layer.json
  if {![file exists $file]} {
    continue
  }
  set handle [open $file]
  set rules [read $handle]
  close $handle
  if {![regexp {"space_to_non_fill":\s*([0-9.]+)} $rules - spacing]} {
    error "fill: no space_to_non_fill in $file"
  }
  set margin [expr {round($spacing * $dbu)}]
  set grown {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend grown [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
  }
  dict set windows $layer $grown
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# the start's fill, but where it meets a window of its layer
set kept 0
set cleared 0
set redraw [dict create]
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
    dict lappend redraw $layer $box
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

# fill redrawn where it was cleared, on its own layer alone; the fill step keeps its spacing to the fill that stays
dict for {layer boxes} $redraw {
  set file $results/fill_rules_$layer.json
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
