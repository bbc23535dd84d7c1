lassign $argv netlist stages out scan
set root [pwd]
set design_json [expr {[info exists env(DESIGN_JSON)] ? $env(DESIGN_JSON) : "design.json"}]
set parameters {}
if {[info exists env(N_LANES)] && $env(N_LANES) ne ""} {
  set parameters [list -G N_LANES=$env(N_LANES)]
}
set threads [expr {[info exists env(EQUIV_THREADS)] ? $env(EQUIV_THREADS) : 4}]
set wall [expr {[info exists env(EQUIV_WALL_S)] ? $env(EQUIV_WALL_S) : 3600}]

package require json
set handle [open $design_json]
set design [json::json2dict [read $handle]]
close $handle
set top [dict get $design top]
set rtl_files [lmap name [dict get $design files] { file join $root $name }]

# eqcheck refuses paths through a symbolic link and inputs in its own folder
file mkdir $out
set work [file normalize [file join [pwd] $out]]
set work [exec realpath $work]
file delete -force $work/in
file mkdir $work/in

set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
# the revision's macros, as synthesis took them (the derivative adds the 1024x64 macro)
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
if {[info exists env(SYNTH_MACROS)] && [string trim $env(SYNTH_MACROS)] ne ""} {
  set macros $env(SYNTH_MACROS)
}
set libraries [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach macro $macros {
  lappend libraries $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
set lib_words {}
foreach library $libraries {
  lappend lib_words --lib $library
}

# reference
set remove {}
if {$scan eq "scan"} {
  set remove [list --remove-port scan_out]
}
exec gatesyn ref --top $top {*}$lib_words {*}$parameters {*}$remove \
  --findings $work/in/ref.findings -o $work/in/ref.v {*}$rtl_files >@stdout 2>@stderr

# strict: the netlist must match the rtl for every value of an x in the reference. The findings x Const
# (default arms of case and if chains, behind their hold mux) and x Index (variable part-selects) are
# listed for the record; a reachable one fails this check, and is then removed at its cause in the rtl.
set golden_x free
set handle [open $work/in/ref.findings]
foreach line [split [read $handle] \n] {
  if {[lindex $line 0] in {x z undriven full_case parallel_case stop}} {
    puts "reference finding: $line"
  }
}
close $handle

# candidate
# after scan stitching the scan outputs carry chain data that the rtl ties low, so the port is taken off the netlist too
set handle [open $netlist]
set text [read $handle]
close $handle
if {$scan eq "scan"} {
  regexp -indices {module\s+\S+\s*\(([^;]*)\);} $text -> header
  set ports [lmap port [split [string range $text {*}$header] ,] { string trim $port }]
  set ports [lsearch -all -inline -not -exact $ports scan_out]
  set text [string replace $text {*}$header "\n    [join $ports ",\n    "]"]
  regsub {\moutput\s+(\[7:0\]\s+)scan_out\s*;} $text {wire \1scan_out;} text
}
set handle [open $work/in/net.v w]
puts -nonewline $handle $text
close $handle
file copy -force [file normalize $stages] $work/in/stages

# job
set handle [open [file join [file dirname [info script]] equiv_job.yaml]]
set job [read $handle]
close $handle
set quoted [join [lmap library $libraries { format '%s' $library }] ", "]
set job [string map [list @TOP@ $top @LIBERTY@ $quoted @THREADS@ $threads @WALL@ $wall @GOLDEN_X@ $golden_x] $job]
set handle [open $work/job.yaml w]
puts -nonewline $handle $job
close $handle

cd $work
set status [catch {exec eqcheck --config job.yaml >@stdout 2>@stderr} result options]
if {$status} {
  set code [lindex [dict get $options -errorcode] 2]
  puts stderr "equivalence: exit $code"
  exit [expr {$code eq "" ? 1 : $code}]
}
puts "equivalence: exit 0"
