source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
set corner $::env(CORNER)
set_thread_count [env_or THREADS 4]

# one corner per process, because arrivals of several loaded corners mix
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_def $::env(LAYOUT_DEF)
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_constraints $::env(CORE_PERIOD)

# drivers without parasitics, with their loads
tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    puts "UNANNOTATED $name unknown"
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  set loads [expr {$net eq "" || $net eq "NULL" ? 0 : [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]}]
  puts "UNANNOTATED $name $loads"
}

# registers on the data ports
# The ports are found by name, and the clock and reset ports are left out because they are not data.
set inputs [get_ports {fe_* gap_* reg_*} -filter "direction == input"]
set outputs [get_ports {fe_* gap_* reg_* irq epoch} -filter "direction == output"]
set inputs [lsearch -all -inline -not -regexp [lmap port $inputs { get_full_name $port }] {^(reg_clk|reg_rst_n)$}]
set port_cells {}
foreach path_end [find_timing_paths -from [get_ports $inputs] -path_delay max -group_path_count 1000000 \
                    -endpoint_path_count 1] {
  set pin [get_property $path_end endpoint]
  if {[$pin instance] ne "NULL" && [get_full_name [$pin instance]] ne ""} {
    dict set port_cells [get_full_name [$pin instance]] captures
  }
}
foreach path_end [find_timing_paths -to $outputs -path_delay max -group_path_count 1000000 \
                    -endpoint_path_count 100000 -unique_paths_to_endpoint] {
  set pin [get_property $path_end startpoint]
  if {[$pin instance] ne "NULL" && [get_full_name [$pin instance]] ne ""} {
    set name [get_full_name [$pin instance]]
    if {[dict exists $port_cells $name] && [dict get $port_cells $name] ne "launches"} {
      dict set port_cells $name both
    } else {
      dict set port_cells $name launches
    }
  }
}
puts "PORTS inputs [llength $inputs] outputs [llength $outputs] cells [dict size $port_cells]"

# arrivals without the on-chip variation derates
unset_timing_derate

proc clock_names {pin} {
  lmap clock [get_property $pin clocks] { get_name $clock }
}

# late and early arrival
proc arrival {pin edge} {
  set late [get_property $pin arrival_max_$edge]
  set early [get_property $pin arrival_min_$edge]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    return "none none"
  }
  return [format "%.5f %.5f" $late $early]
}

proc tie_driven {pin} {
  set net [$pin net]
  if {$net eq "NULL"} {
    return 0
  }
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    if {[string match sg13g2_tie* [get_property [$driver instance] ref_name]]} {
      return 1
    }
  }
  return 0
}

# inputs of the first tree cells
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port_name [get_full_name $source]
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $port_name] -filter "direction == input"] {
      puts "ROOT [get_name $clock] $port_name [get_full_name $pin] [arrival $pin rise]"
    }
  }
}

# register clock pins
set falling {}
foreach pin [all_registers -fall_clock [all_clocks] -edge_triggered -clock_pins] {
  dict set falling [get_full_name $pin] 1
}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [$pin instance]
  set reference [get_property $cell ref_name]
  if {[string match RM_* $reference]} continue
  set name [get_full_name $cell]
  set edge [expr {[dict exists $falling [get_full_name $pin]] ? "fall" : "rise"}]
  set clocks [clock_names $pin]
  set port_role [expr {[dict exists $port_cells $name] ? [dict get $port_cells $name] : "-"}]
  if {[llength $clocks] == 0} {
    puts "SINK register $reference $name [get_name $pin] none $edge none none $port_role tied [tie_driven $pin]"
    continue
  }
  foreach clock $clocks {
    puts "SINK register $reference $name [get_name $pin] $clock $edge [arrival $pin $edge] $port_role"
  }
}

# macro clock pins
foreach cell [get_cells -hierarchical *] {
  set reference [get_property $cell ref_name]
  if {![string match RM_* $reference]} continue
  set name [get_full_name $cell]
  set port_role [expr {[dict exists $port_cells $name] ? [dict get $port_cells $name] : "-"}]
  foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
    set clocks [clock_names $pin]
    if {[llength $clocks] == 0} {
      puts "SINK macro $reference $name [get_name $pin] none rise none none $port_role tied [tie_driven $pin]"
      continue
    }
    foreach clock $clocks {
      puts "SINK macro $reference $name [get_name $pin] $clock rise [arrival $pin rise] $port_role"
    }
  }
}
puts "DONE $corner"
