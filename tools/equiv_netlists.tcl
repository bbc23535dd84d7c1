lassign $argv reference candidate out
set threads [expr {[info exists env(EQUIV_THREADS)] ? $env(EQUIV_THREADS) : 4}]
set wall [expr {[info exists env(EQUIV_WALL_S)] ? $env(EQUIV_WALL_S) : 3600}]

# eqcheck refuses paths through a symbolic link and inputs in its own folder
file mkdir $out
set work [exec realpath [file normalize $out]]
file delete -force $work/in
file mkdir $work/in

set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set libraries [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib]
set lib_words {}
foreach library $libraries {
  lappend lib_words --lib $library
}

# reference: the frozen netlist, read as a source, its cells by their Liberty functions and the
# macros as black boxes
exec gatesyn ref --top gbb {*}$lib_words --findings $work/in/ref.findings -o $work/in/ref.v \
  [file normalize $reference] >@stdout 2>@stderr
set handle [open $work/in/ref.findings]
foreach line [split [read $handle] \n] {
  if {[lindex $line 0] in {x z undriven latch stop}} {
    puts "reference finding: $line"
  }
}
close $handle

# candidate
file copy -force [file normalize $candidate] $work/in/net.v

# register by register, both clocks listed, scan shift held off as in the checks against the rtl
set quoted [join [lmap library $libraries { format '%s' $library }] ", "]
set handle [open $work/job.yaml w]
puts $handle "input_paths:
  - \['in/ref.v', 'in/ref.v.boxes'\]
  - \['in/net.v', 'in/ref.v.boxes'\]
verilog_design1_top: 'gbb'
verilog_design2_top: 'gbb'
liberty_files: \[$quoted\]
registers: paired
golden_x: free
coarse_cells: true
clock: \['clk', 'reg_clk'\]
control_rule: off
constants: {scan_en: 0}
threads: $threads
budget_wall_s: $wall
report_json: 'report.json'
log_file: 'eqcheck.log'"
close $handle

cd $work
set status [catch {exec eqcheck --config job.yaml >@stdout 2>@stderr} result options]
if {$status} {
  set code [lindex [dict get $options -errorcode] 2]
  puts stderr "equivalence: exit $code"
  exit [expr {$code eq "" ? 1 : $code}]
}
puts "equivalence: exit 0"
