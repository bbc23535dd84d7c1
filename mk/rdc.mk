# reset-domain crossings of a gate-level netlist, by default the base's synthesized one
RDC_DIR ?= build/rdc
RDC_NAME ?= base
RDC_MACROS = $(sort $(SYNTH_MACROS) $(COMPACT_MACROS))
RDC_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(RDC_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
RDC_CHECK = $(PYTHON_EXE) scripts/rdc_check.py --domain core_clk:clk:rst_n --domain port_clk:reg_clk:reg_rst_n \
  --hold test_mode=0 --hold scan_en=0 --liberty $(RDC_LIBERTY)

.PHONY: rdc-check compact-rdc-check rdc-planted

rdc-check: $(NETLIST) scripts/rdc_check.py
	mkdir -p $(RDC_DIR)
	$(RDC_CHECK) --netlist $(NETLIST) --report $(RDC_DIR)/$(RDC_NAME).txt

compact-rdc-check: compact-synth
	$(MAKE) rdc-check NETLIST=$(COMPACT_DIR)/synth/gbb_synth.v RDC_NAME=compact

# The check on planted faults, each of which it must refuse: a netlist cut in half, an unknown cell, a statement
# that is not structural Verilog, a flop clocked from a data input and a missing Liberty file (exit 2), and the
# synthesized copy of an RTL fault in which a reset's copy in the other domain asserts at once (exit 1).
RDC_PLANTED := $(RDC_DIR)/planted
RDC_FAULT := tests/faults/rdc/core_reset_port_async.patch
RDC_BASE := $(SYNTH_NETLIST)

rdc-planted: $(RDC_BASE) scripts/rdc_check.py $(RDC_FAULT)
	rm -rf $(RDC_PLANTED)
	mkdir -p $(RDC_PLANTED)
	head -n $$(( $$(wc -l < $(RDC_BASE)) / 2 )) $(RDC_BASE) > $(RDC_PLANTED)/truncated.v
	sed '0,/^  sg13g2_nand2_1 /s//  sg13g2_nand2_7 /' $(RDC_BASE) > $(RDC_PLANTED)/unknown_cell.v
	sed '0,/^  sg13g2_nand2_1 /s//  always @(posedge clk) q <= d;\n  sg13g2_nand2_1 /' $(RDC_BASE) > $(RDC_PLANTED)/unparsed.v
	sed '0,/^    .CLK(clk),/s//    .CLK(fe_valid),/' $(RDC_BASE) > $(RDC_PLANTED)/data_clock.v
	for planted in truncated:truncated unknown_cell:'not in the Liberty' unparsed:unparsed data_clock:'not a clock'; do \
	  fault=$${planted%%:*}; cause=$${planted#*:}; \
	  ! cmp -s $(RDC_PLANTED)/$$fault.v $(RDC_BASE) || { echo "planted $$fault: netlist unchanged"; exit 1; }; \
	  $(RDC_CHECK) --netlist $(RDC_PLANTED)/$$fault.v > $(RDC_PLANTED)/$$fault.txt; status=$$?; \
	  echo "planted $$fault: exit $$status, $$(tail -n 1 $(RDC_PLANTED)/$$fault.txt)"; \
	  [ $$status -eq 2 ] && tail -n 1 $(RDC_PLANTED)/$$fault.txt | grep -q "$$cause" || exit 1; done
	$(RDC_CHECK) $(RDC_PLANTED)/missing.lib --netlist $(RDC_BASE) > $(RDC_PLANTED)/missing_liberty.txt; status=$$?; \
	  echo "planted missing Liberty: exit $$status, $$(tail -n 1 $(RDC_PLANTED)/missing_liberty.txt)"; \
	  [ $$status -eq 2 ] && tail -n 1 $(RDC_PLANTED)/missing_liberty.txt | grep -q "cannot read Liberty file"
	mkdir -p $(RDC_PLANTED)/src
	cp -r rtl $(RDC_PLANTED)/src/
	patch -p1 -s -d $(RDC_PLANTED)/src --no-backup-if-mismatch < $(RDC_FAULT)
	sed 's|"rtl/|"$(RDC_PLANTED)/src/rtl/|' design.json > $(RDC_PLANTED)/design.json
	$(MAKE) synth DESIGN_JSON=$(RDC_PLANTED)/design.json SYNTH_DIR=$(RDC_PLANTED)/synth
	$(RDC_CHECK) --netlist $(RDC_PLANTED)/synth/gbb_synth.v > $(RDC_PLANTED)/rtl_fault.txt; status=$$?; \
	  echo "planted RTL fault: exit $$status, $$(tail -n 1 $(RDC_PLANTED)/rtl_fault.txt)"; [ $$status -eq 1 ]
	for group in u_port.state u_port.reg_ack u_port.reg_rdata; do \
	  grep -q "^  $$group  port_clk .*reset rst_n$$" $(RDC_PLANTED)/rtl_fault.txt || \
	  { echo "planted RTL fault: no violation at $$group"; exit 1; }; done
	@echo "planted faults: the check refused each"

# recursive, since the synthesis items are set in mk/needs.mk
NEEDS_rdc-check = $(SYNTH_NEEDS) $(PYTHON_EXE)
NEEDS_compact-rdc-check = $(NEEDS_rdc-check)
NEEDS_rdc-planted = $(NEEDS_rdc-check) patch cmp
