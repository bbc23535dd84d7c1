namespace eval scan {
  variable twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  }
}

set block [ord::get_db_block]
set db [ord::get_db]

# scan enable net
set scan_enable_port [$block findBTerm scan_en]
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

# plain flops to their scan twins
# the kit's scan flops have two more pins, so each flop is rebuilt under its own name with its connections and place
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan::twins $master_name]} {
    continue
  }
  set twin [$db findMaster [dict get $scan::twins $master_name]]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  $inst rename "${name}__plain"
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  odb::dbInst_destroy $inst
  $scan_inst setOrient $orient
  $scan_inst setLocation {*}$location
  if {$status ne "NONE"} {
    $scan_inst setPlacementStatus $status
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  incr swapped
}

# clock gates open in shift
set gates 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    set test_enable [$inst findITerm SCE]
    if {[$test_enable getNet] ne $scan_enable} {
      puts "scan: clock gate [$inst getName] has its test enable on [[$test_enable getNet] getName], moved to scan_en"
      $test_enable disconnect
      $test_enable connect $scan_enable
    }
    incr gates
  }
}

puts "scan: $swapped flops swapped for scan flops, $gates clock gates on scan_en"
