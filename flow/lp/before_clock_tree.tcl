# clock gates held where the placement put them
# The tree builder moves a gate toward the root of its tree, up to 400 um from its registers, so the gates
# are locked while the tree and its repairs are built and freed again after them.
set locked_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked_gates $inst
  }
}
puts "clock gates: [llength $locked_gates] locked for the tree"
