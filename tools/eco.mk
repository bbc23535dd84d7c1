# equivalence of each ECO round's netlist with the frozen base netlist, in eqcheck
ECO_EQUIV := EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) tclsh tools/equiv_netlists.tcl

$(ECO_DIR)/%/equiv.txt: $(ECO_DIR)/%/gbb_routed.def $(ECO_BASE)/gbb_routed.v tools/equiv_netlists.tcl
	$(ECO_EQUIV) $(ECO_BASE)/gbb_routed.v $(@D)/gbb_routed.v $(@D)/equiv 2>&1 | tee $@
