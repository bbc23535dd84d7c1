# the repair bench's timed runs (rows R1 and R7) at several phases of the port clock against the core
# clock, on the base's RTL and on a routed netlist of it
PHASE_DIR ?= build/phases
PHASE_NETLIST ?= $(LAYOUT_DIR)/gbb_routed.v

# +port_phase is the time from a core clock edge to the port clock edge that starts a timed access. The
# request reaches the core's synchronizer 30 ns later, so at 7.637 ns 548 ps puts it on a core edge and
# 547 and 549 ps on either side of it. 2457 and 4366 ps put it a quarter and half a core period after an
# edge, and 6213 ps is the phase that the first timed access of every run has without the plusarg.
PHASES ?= 547 548 549 2457 4366 6213
PHASE_RUNS := +test=flush_number,+test=stop_sample +k=1,+test=stop_sample +k=14,+test=stop_sample +k=25

phase_bench = $(PYTHON_EXE) scripts/phase_bench.py --config signoff/gbb.toml --phases "$(PHASES)" \
  --runs "$(PHASE_RUNS)" --jobs 4

.PHONY: repair-phases repair-phases-netlist

repair-phases:
	rm -rf $(PHASE_DIR)/rtl
	$(phase_bench) --work $(PHASE_DIR)/rtl --timeout 600

repair-phases-netlist:
	test -f $(PHASE_NETLIST) || { echo "repair-phases-netlist: no routed netlist $(PHASE_NETLIST)"; exit 1; }
	rm -rf $(PHASE_DIR)/netlist
	$(phase_bench) --work $(PHASE_DIR)/netlist --netlist $(PHASE_NETLIST) --timeout 1800
