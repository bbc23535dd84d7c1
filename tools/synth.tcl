proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set design_json [setting DESIGN_JSON design.json]
set out [setting SYNTH_OUT build/synth]
set lanes [setting N_LANES ""]
set threads [setting SYNTH_THREADS 4]
set ::CORE_PERIOD [setting CORE_PERIOD 7.41]
file mkdir $out

# rtl files from the design description
# nested objects (bench, flow, clocks) are stripped first, so that only the top-level list of files is left
set handle [open $design_json]
set text [read $handle]
close $handle
set body [string range $text [expr {[string first "\{" $text] + 1}] [expr {[string last "\}" $text] - 1}]]
while {[regsub -all {\{[^{}]*\}} $body {} body]} {}
if {![regexp {"top"\s*:\s*"([^"]+)"} $body -> top]} {
  error "no top in $design_json"
}
if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $body -> file_list]} {
  error "no files in $design_json"
}
set rtl_files [regexp -all -inline {[^",\s]+} $file_list]

# libraries
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros [setting SYNTH_MACROS "RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist"]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# cells left to layout
# scan flops come in by the swap after the floorplan, delay cells by hold repair
set_dont_use {sg13g2_sdf* sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_ebufn* sg13g2_einvn* sg13g2_dl* sg13g2_dfrbp_2 sg13g2_dfrbpq_2}
unset_dont_use sg13g2_slgcp_1
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# design
# N_LANES overrides the rtl's own default only for trial builds, since sign-off elaborates the rtl as written
set parameters {}
if {$lanes ne ""} {
  set parameters [list -parameter N_LANES=$lanes]
}
read_rtl -top $top {*}$parameters {*}$rtl_files
set_thread_count $threads
set_reset_inputs {rst_n reg_rst_n}

# registers
# every register of the rtl keeps its own flop and polarity, so that the register-by-register checks pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells -keep_macros

# constraints at the faster revision's period
read_sdc -read_dir /opt/signoff [setting SYNTH_SDC constraints/gbb_func.sdc]

synthesize -stages $out/stages
report_results
write_netlist $out/${top}_synth.v
write_register_record $out/$top.registers.tsv
report_checks -path_count 20 > $out/$top.paths.txt
report_cell_usage -flat > $out/$top.cells.txt

# cell counts
set counts [dict create logic 0 buffers 0 ties 0 macros 0 registers 0 clock_gates 0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[get_property $cell is_macro]} {
    dict incr counts macros
  } elseif {[get_property $cell is_buffer]} {
    dict incr counts buffers
  } elseif {[string match sg13g2_tie* $master]} {
    dict incr counts ties
  } else {
    dict incr counts logic
    if {[string match sg13g2_*df* $master]} {
      dict incr counts registers
    } elseif {[string match sg13g2_slgcp* $master]} {
      dict incr counts clock_gates
    }
  }
}
set handle [open $out/$top.counts.txt w]
puts $handle "n_lanes\t[expr {$lanes eq "" ? "rtl default" : $lanes}]"
puts $handle "period_ns\t$::CORE_PERIOD"
dict for {kind count} $counts {
  puts $handle "$kind\t$count"
}
puts $handle "total\t[llength [get_cells *]]"
close $handle
