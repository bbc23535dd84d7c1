# the spliced DEF as the revision's database and netlist
source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def [env_or METAL_DEF ""]

set antennas [check_antennas -report_file $results/metal_antennas.rpt]
if {$antennas > 0} {
  error "metal: $antennas antenna violations on the spliced layout"
}
write_db $results/gbb_routed.odb
write_verilog $results/gbb_routed.v
