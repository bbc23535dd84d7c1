# capture erratum fix: a spare mux gated into the window-sample term, and the ID's bit 8 back on gbb_fix's net with
# its spare tied again; no cell added, moved or resized
source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]
set_thread_count $threads

read_db [env_or CAPFIX_DATABASE ""]
source $::env(CAPFIX_EDITS)
set block [ord::get_db_block]

proc instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "capture_fix: no instance $name"
  }
  return $inst
}

proc net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "capture_fix: no net $name"
  }
  return $net
}

# each shape of a wire as layer and box, a via as its bottom and top metal
proc wire_shapes {wire} {
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set result {}
  while {[$shapes next $shape]} {
    set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      lappend result [list [[$via getBottomLayer] getName] {*}$box] [list [[$via getTopLayer] getName] {*}$box]
    } else {
      lappend result [list [[$shape getTechLayer] getName] {*}$box]
    }
  }
  return $result
}

set changed [dict create]
set removed [dict create]
proc change {net} {
  dict set ::changed [$net getName] $net
}

# a spare's input leaves its tie net for a net of the design
proc take_input {inst pin net} {
  set iterm [$inst findITerm $pin]
  set tie [$iterm getNet]
  if {$tie eq "NULL" || ![string match spare_*_low_* [$tie getName]]} {
    error "capture_fix: [$inst getName]/$pin is not a tied spare input"
  }
  $tie setDoNotTouch 0
  $iterm disconnect
  change $tie
  $iterm connect $net
  change $net
}

proc spare_output {inst pin name} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    error "capture_fix: [$inst getName]/$pin is already connected"
  }
  set net [odb::dbNet_create $::block $name]
  $iterm connect $net
  change $net
  return $net
}

# edits in order: a spare gate with its new output net and its inputs, or a register pin moved to a new net
set rows {}
foreach edit $metal_edits {
  set kind [lindex $edit 0]
  switch $kind {
    gate {
      set inputs [lassign $edit - gate output_pin output]
      set inst [instance $gate]
      $inst setDoNotTouch 0
      spare_output $inst $output_pin $output
      foreach {pin name} $inputs {
        take_input $inst $pin [net $name]
      }
      lappend rows [concat [list $gate $output_pin $output] $inputs]
    }
    free {
      # the spare's output net goes, and its wires with it, while its inputs return to their tie net
      lassign $edit - spare output_pin output tie_name
      set inst [instance $spare]
      set out [[$inst findITerm $output_pin] getNet]
      if {$out eq "NULL" || [$out getName] ne $output} {
        error "capture_fix: $spare/$output_pin does not drive $output"
      }
      set tie [net $tie_name]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isOutputSignal] || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        change $net
        $iterm disconnect
        $iterm connect $tie
      }
      change $tie
      dict set ::removed $output [wire_shapes [$out getWire]]
      dict unset ::changed $output
      [$inst findITerm $output_pin] disconnect
      odb::dbNet_destroy $out
      lappend rows [list $spare $output_pin - $tie_name]
    }
    drive {
      lassign $edit - register pin name
      set iterm [[instance $register] findITerm $pin]
      change [$iterm getNet]
      $iterm disconnect
      $iterm connect [net $name]
      lappend rows [list $register $pin $name]
    }
    default {
      error "capture_fix: unknown edit $kind"
    }
  }
}

# the changed nets and where their old wires lay, for the router and for fill
set handle [open $results/changed_nets.txt w]
set boxes [open $results/old_wires.tsv w]
puts $boxes "net\tlayer\tx0\ty0\tx1\ty1"
foreach name [lsort [dict keys $changed]] {
  set net [dict get $changed $name]
  puts $handle $name
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach entry [wire_shapes $wire] {
      puts $boxes "$name\t[join $entry \t]"
    }
  }
}
foreach name [lsort [dict keys $removed]] {
  foreach entry [dict get $removed $name] {
    puts $boxes "$name\t[join $entry \t]"
  }
}
close $handle
close $boxes
set handle [open $results/rewired.tsv w]
foreach row $rows {
  puts $handle [join $row \t]
}
close $handle
puts "capture_fix: [llength $rows] edits, [dict size $changed] nets changed, [dict size $removed] removed"

write_def $results/gbb_patched.def
write_verilog $results/gbb_patched.v
write_db $results/gbb_patched.odb
