source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
set corner $::env(CORNER)
set_thread_count [env_or THREADS 4]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_def $::env(LAYOUT_DEF)
set ::clock_tree_built 1
read_sdc $sdc_func
read_spef $::env(SPEF)

# port interfaces of the timing budgets
set inputs [get_ports {fe_i[*] fe_q[*] fe_valid fe_window gap_data[*] gap_valid reg_req reg_we reg_addr[*] reg_wdata[*]}]
set outputs [get_ports {gap_ready irq epoch reg_ack reg_rdata[*]}]
set port_cells {}
foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  dict set port_cells [get_full_name [[get_property $path_end endpoint] instance]] 1
}
foreach path_end [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 64 \
                    -unique_paths_to_endpoint] {
  set start [get_property $path_end startpoint]
  if {[$start instance] ne "NULL"} {
    dict set port_cells [get_full_name [$start instance]] 1
  }
}

# a pin's latency is midway between its early and late rising arrival
proc latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [list [expr {($early + $late) / 2.0}] $late]
}

proc pin_clock_names {pin} {
  lmap clock [get_property $pin clocks] { get_name $clock }
}

set macro_pins {}
foreach cell [get_cells -hierarchical *] {
  if {[string match RM_* [get_property $cell ref_name]]} {
    foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
      lappend macro_pins $pin
    }
  }
}

foreach clock {core_clk port_clk} {
  set period [get_property [get_clocks $clock] period]
  set registers {}
  set inserted {}
  set on_ports {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[string match RM_* [get_property $cell ref_name]] || $clock ni [pin_clock_names $pin]} continue
    lassign [latency $pin] middle late
    lappend registers $middle
    lappend inserted $late
    if {[dict exists $port_cells [get_full_name $cell]]} {
      lappend on_ports [list [get_full_name $pin] $middle]
    }
  }
  if {[llength $registers] == 0} {
    error "no registers on $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  set skew [expr {[tcl::mathfunc::max {*}$registers] - [tcl::mathfunc::min {*}$registers]}]

  set port_limit [expr {max(0.02 * $period, 0.300)}]
  set port_worst 0.0
  set port_pin none
  foreach entry $on_ports {
    lassign $entry name middle
    if {abs($middle - $mean) > $port_worst} {
      set port_worst [expr {abs($middle - $mean)}]
      set port_pin $name
    }
  }

  set macro_limit [expr {max(0.03 * $period, 0.500)}]
  set macro_worst 0.0
  set macro_pin none
  set macro_count 0
  foreach pin $macro_pins {
    if {$clock ni [pin_clock_names $pin]} continue
    incr macro_count
    lassign [latency $pin] middle late
    if {abs($middle - $mean) > $macro_worst} {
      set macro_worst [expr {abs($middle - $mean)}]
      set macro_pin [get_full_name $pin]
    }
  }

  puts [format "CLOCK %s %s period %.3f registers %d mean %.4f skew %.4f insertion_min %.4f insertion_max %.4f\
port_registers %d port_worst %.4f port_limit %.4f port_pin %s macro_pins %d macro_worst %.4f macro_limit %.4f macro_pin %s" \
    $corner $clock $period [llength $registers] $mean $skew [tcl::mathfunc::min {*}$inserted] \
    [tcl::mathfunc::max {*}$inserted] [llength $on_ports] $port_worst $port_limit $port_pin $macro_count \
    $macro_worst $macro_limit $macro_pin]
}
puts "CLOCK DONE $corner"
