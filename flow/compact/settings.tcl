# derivative gbb_compact, sourced after the base's settings

# libraries
set snap_macro RM_IHPSG13_1P_1024x64_c2_bm_bist
set state_macro RM_IHPSG13_1P_256x64_c2_bm_bist
set macro_lefs [list $platform_dir/lef/$snap_macro.lef $platform_dir/lef/$state_macro.lef \
  $kit/sg13g2_sram/lef/$dump_macro.lef]
set grid_macros [list $snap_macro $state_macro $dump_macro]
foreach corner {slow fast typ} suffix {slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C} {
  set stdcell [lindex [set ${corner}_libs] 0]
  set ${corner}_libs [list $stdcell]
  foreach macro [list $snap_macro $state_macro $dump_macro] {
    lappend ${corner}_libs $kit/sg13g2_sram/lib/${macro}_${suffix}.lib
  }
}

# floorplan
# core from 56% starting utilization of the frozen netlist, 3:2, rounded up to the row and site grid
set core_width 2148.96
set core_height 1432.62

# The state pair stands this far from the east edge, so that the state channel opens at both ends.
# Against the edge, every wire from its east half went round the pair's west end (2.2 mm from
# state_ram0 to state_read[53] in run compact-2).
set state_east_gap 40.0

# placement and timing repair at the derivative's own period
set periods {7.41}
set repair_period [env_or REPAIR_PERIOD 7.41]

# closing
set close_period [env_or CLOSE_PERIOD 7.41]

# placement
# The constraints are read again after the scan swap, and read registers that the placer leaves away
# from the snapshot channel are moved to its mouth after global placement.
set after_scan_swap $flow_dir/compact/after_swap.tcl
set after_global_place $flow_dir/compact/read_registers.tcl
