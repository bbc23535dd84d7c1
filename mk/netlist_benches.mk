# every revision's extra testbenches (the repair bench, and the derivative's or the stepping's own) on its
# routed netlist, as make capfix-directed-netlist runs gbb_capture_fix's; each target fails if the netlist
# is missing or any run fails (what they need is listed in mk/needs.mk)
.PHONY: netlist-benches netlist-benches-base netlist-benches-eco netlist-benches-fast netlist-benches-fix \
  netlist-benches-metal netlist-benches-compact netlist-benches-lp
NETLIST_BENCHES_ROOT ?= build/netlist_benches

# $(call netlist_benches,short name,configuration,routed netlist)
define netlist_benches
netlist-benches-$(1):
	test -f $(3) || { echo "netlist-benches-$(1): no routed netlist $(3)"; exit 1; }
	rm -rf $(NETLIST_BENCHES_ROOT)/$(1)
	$$(PYTHON_EXE) scripts/directed_bench.py --config $(2) --work $(NETLIST_BENCHES_ROOT)/$(1) --netlist $(3) \
	  --timeout 1800
endef

$(eval $(call netlist_benches,base,signoff/gbb.toml,$(LAYOUT_DIR)/gbb_routed.v))
$(eval $(call netlist_benches,eco,signoff/gbb_eco.toml,$(ECO_LAST)/gbb_routed.v))
$(eval $(call netlist_benches,fast,signoff/gbb_fast.toml,$(FAST_LAST)/gbb_routed.v))
$(eval $(call netlist_benches,fix,signoff/gbb_fix.toml,$(FIX_DIR)/gbb_routed.v))
$(eval $(call netlist_benches,metal,signoff/gbb_metal.toml,$(METAL_DIR)/gbb_routed.v))
$(eval $(call netlist_benches,compact,signoff/gbb_compact.toml,$(COMPACT_DIR)/gbb_routed.v))
$(eval $(call netlist_benches,lp,signoff/gbb_lp.toml,$(LP_DIR)/gbb_routed.v))

# the patched copies that the steppings' benches read
netlist-benches-fix: $(FIX_SRC)/applied
netlist-benches-metal: $(METAL_SRC)/applied
netlist-benches-lp: $(LP_SRC)/applied

netlist-benches: netlist-benches-base netlist-benches-eco netlist-benches-fast netlist-benches-fix \
  netlist-benches-metal netlist-benches-compact netlist-benches-lp capfix-directed-netlist
