# spare clusters for later metal-only changes, placed once the tree and its repairs are in
set db [ord::get_db]
set block [ord::get_db_block]

proc plain {name} {
  string map {\\ {}} $name
}
proc is_filler {inst} {
  expr {[[$inst getMaster] getName] in $::fill_cells}
}

source $root_dir/eco/fix_spares.tcl
