namespace eval scan {
  variable core_chains 7
  variable port_chain 7
  variable stripe_um 20.0

  # the clock port that reaches a clock pin, through buffers, inverters and clock gates
  proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [$bterm getName]
        }
      }
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver $candidate
          break
        }
      }
      if {$driver eq ""} {
        return ""
      }
      set inst [$driver getInst]
      set input [$inst findITerm CLK]
      if {$input eq "NULL"} {
        set input [$inst findITerm A]
      }
      if {$input eq "NULL"} {
        return ""
      }
      set net [$input getNet]
    }
    return ""
  }

  proc output_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]__scan_q"]
      $q connect $net
    }
    return $net
  }

  proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }

  # units in serpentine order: stripes of stripe_um from south to north, west to east in even stripes
  proc serpentine {units} {
    variable stripe_um
    set stripe [expr {int($stripe_um * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set keyed {}
    foreach unit $units {
      lassign [lindex $unit 0] x y
      set row [expr {$y / $stripe}]
      set along [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $row $along $unit]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
  }

  proc size {units} {
    set count 0
    foreach unit $units {
      incr count [llength [lindex $unit 1]]
    }
    return $count
  }
}

set block [ord::get_db_block]

# scan flops by clock
set flops [dict create core {} port {}]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set port [scan::clock_port [$inst findITerm CLK]]
  switch -- $port {
    clk { dict lappend flops core $inst }
    reg_clk { dict lappend flops port $inst }
    default { error "scan: [$inst getName] is clocked from '$port', which is neither clk nor reg_clk" }
  }
}

# synchronizer pairs
# a first stage (net *.meta) is always followed by its own second stage, so that no chain ends on it and it feeds nothing new
set second_of {}
set is_second {}
foreach inst [concat [dict get $flops core] [dict get $flops port]] {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL" || ![string match *.meta [$net getName]]} {
    continue
  }
  foreach load [$net getITerms] {
    set other [$load getInst]
    if {[[$load getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[$other getMaster] getName]]} {
      dict set second_of [$inst getName] $other
      dict set is_second [$other getName] 1
    }
  }
  if {![dict exists $second_of [$inst getName]]} {
    error "scan: synchronizer stage [$inst getName] drives no second stage"
  }
}

set units {}
foreach domain {core port} {
  dict set units $domain {}
  foreach inst [dict get $flops $domain] {
    set name [$inst getName]
    if {[dict exists $is_second $name]} {
      continue
    }
    set members [list $inst]
    if {[dict exists $second_of $name]} {
      lappend members [dict get $second_of $name]
    }
    dict lappend units $domain [list [scan::centre $inst] $members]
  }
}

# core chains in bands of equal length from south to north
set core_units [lsort -integer -index {0 1} [dict get $units core]]
set remaining [scan::size $core_units]
set chains {}
set band {}
set chain 0
foreach unit $core_units {
  lappend band $unit
  set target [expr {int(ceil(double($remaining) / ($scan::core_chains - $chain)))}]
  if {[scan::size $band] >= $target && $chain < $scan::core_chains - 1} {
    dict set chains $chain [scan::serpentine $band]
    incr remaining -[scan::size $band]
    set band {}
    incr chain
  }
}
dict set chains $chain [scan::serpentine $band]
dict set chains $scan::port_chain [scan::serpentine [dict get $units port]]

# stitching
set report_path scan_chains.tsv
if {[info exists ::env(SCAN_CHAIN_REPORT)]} {
  set report_path $::env(SCAN_CHAIN_REPORT)
}
file mkdir [file dirname $report_path]
set report [open $report_path w]
puts $report "chain\tclock\tposition\tinstance"

dict for {chain ordered} $chains {
  set clock [expr {$chain == $scan::port_chain ? "port_clk" : "core_clk"}]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }

  # start at the end nearer the scan input pin
  set pin [$scan_in getBBox]
  if {[$pin xMax] > [$pin xMin] || [$pin yMax] > [$pin yMin]} {
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    lassign [lindex $ordered 0 0] first_x first_y
    lassign [lindex $ordered end 0] last_x last_y
    if {abs($last_x - $pin_x) + abs($last_y - $pin_y) < abs($first_x - $pin_x) + abs($first_y - $pin_y)} {
      set ordered [lreverse $ordered]
    }
  }

  set position 0
  foreach unit $ordered {
    foreach inst [lindex $unit 1] {
      set data [$inst findITerm SCD]
      $data disconnect
      $data connect $previous
      set previous [scan::output_net $inst]
      puts $report "$chain\t$clock\t$position\t[string map {\\ {}} [$inst getName]]"
      incr position
    }
  }

  # the rtl ties the scan output low; its tie cell goes once nothing else reads it
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tied ne "NULL" && $tied ne $previous && [llength [$tied getBTerms]] == 0} {
    set loads 0
    set drivers {}
    foreach iterm [$tied getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach driver $drivers {
        if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
          odb::dbInst_destroy $driver
        }
      }
      odb::dbNet_destroy $tied
    }
  }
  puts "scan: chain $chain on $clock, $position flops"
}
close $report
