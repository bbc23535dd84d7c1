set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set netlist [env_or NETLIST $root_dir/build/synth/gbb.v]
set sdc_func [env_or SDC_FUNC $root_dir/constraints/gbb_func.sdc]
set results [env_or RESULTS $root_dir/build/layout]
set threads [env_or THREADS 4]
file mkdir $results

# libraries
# The technology and cell views are the platform's, as sign-off reads them. Its technology LEF names other
# via rules for TopVia1 than the kit's, so a layout made with the kit's cannot be read there.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set snap_macro RM_IHPSG13_1P_256x64_c2_bm_bist
set dump_macro RM_IHPSG13_2P_256x32_c2_bm_bist
set macro_lefs [list $platform_dir/lef/$snap_macro.lef $kit/sg13g2_sram/lef/$dump_macro.lef]
set grid_macros [list $snap_macro $dump_macro]
set slow_libs [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit/sg13g2_sram/lib/${snap_macro}_slow_1p08V_125C.lib \
  $kit/sg13g2_sram/lib/${dump_macro}_slow_1p08V_125C.lib]
set fast_libs [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit/sg13g2_sram/lib/${snap_macro}_fast_1p32V_m55C.lib \
  $kit/sg13g2_sram/lib/${dump_macro}_fast_1p32V_m55C.lib]
set rc_script $platform_dir/setRC.tcl
set rcx_rules $platform_dir/IHP_rcx_patterns.rules
source $flow_dir/timing.tcl

# floorplan
# Every revision on this outline keeps one set of pin places, those of gbb_fix (flow/pins.tcl), which the
# floorplan's pin placement would otherwise choose anew from each netlist.
set after_floorplan $flow_dir/pins.tcl
set site CoreSite
set row_height 3.78
set site_width 0.48
set target_utilization 0.56
set core_width 2277.12
set core_height 1519.56
set core_margin_x 10.08
set core_margin_y 11.34
# Pin channels give the macros' wires three quarters of the horizontal tracks at the busiest cut.
set snap_channel 100.0
set state_channel 110.0
set mouth_depth 200.0
set dump_channel 60.0
set back_to_back_gap 10.0
# Rows start 4 um from a macro's top and bottom edges. At 2 um a flipped row's n-well came within
# 1.8 um of a macro's n-well above snap_ram0 (rule NW.b1).
set pin_side_halo 4.0
set side_halo 10.0
set signal_layers Metal1-Metal5
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# power grid
set rail_width 0.44
set metal5_width 2.0
set metal5_pitch 30.24
set metal5_spacing 9.34
set topmetal1_width 4.0
set topmetal1_pitch 90.0

# placement and timing repair
# The base is repaired at its own period and reported at both, so that the faster revision is
# reached by ECO rounds on the routed base alone.
set place_density 0.62
set periods {7.637 7.41}
set repair_period [env_or REPAIR_PERIOD 7.637]
# Sign-off extracts the slow corner with 12% more wire capacitance than the estimates assume.
set slew_margin 15
set cap_margin 15

# clock tree
set clock_buffers {sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_cluster_size 8
set clock_buffer_distance 200.0
set clock_max_skew 0.15
set hold_margin 0.03
set sram_hold_margin 0.1

# routing
# Wires start on Metal2 because Metal1 carries the rails and the cells' pins.
set route_layers Metal2-Metal5
# Global routing sees every track. The pin channels were sized for three quarters of the horizontal
# tracks, and any derating of Metal2 or Metal3 overflowed their mouths.
set layer_adjustments [env_or LAYER_ADJUSTMENTS {Metal2 0 Metal3 0 Metal4 0 Metal5 0}]
set antenna_cell sg13g2_antennanp
set antenna_margin 10
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_iterations 64

# closing repair on the routed database
# Slew, load and hold repair and setup sizing, against sign-off's own parasitics, at the period of
# the revision being closed.
set close_period [env_or CLOSE_PERIOD 7.637]
set close_margin 0.05
# Routed nets read with sign-off's parasitics need only a small margin on the slew and load limits.
set close_electrical_margin 5

# hand-off views
set typ_libs [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $kit/sg13g2_sram/lib/${snap_macro}_typ_1p20V_25C.lib \
  $kit/sg13g2_sram/lib/${dump_macro}_typ_1p20V_25C.lib]

# metal fill
# Nets within this margin of setup keep fill farther away, on their own layer and over their wires.
set fill_critical_slack 0.15
set fill_keepout_same 1.5
set fill_keepout_adjacent 1.0

# a derivative's own settings
if {[info exists ::env(DERIVATIVE_SETTINGS)] && $::env(DERIVATIVE_SETTINGS) ne ""} {
  source $::env(DERIVATIVE_SETTINGS)
}
