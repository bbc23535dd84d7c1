# views for chip integration, one folder a revision
HANDOFF_ROOT ?= build/handoff
BASE_PERIOD := 7.637
BASE_DATABASE ?= $(LAYOUT_DIR)/8_fill.odb
ECO_PERIOD := 7.41
ECO_LAYOUT_DIR ?= $(or $(ECO_LAST),build/eco/final)
ECO_DATABASE ?= $(ECO_LAYOUT_DIR)/8_fill.odb
ECO_SIGNOFF ?= signoff/gbb_eco.toml
ECO_SIGNOFF_DEFINES ?= -D base=$(LAYOUT_DIR)
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

# a router session whose log stays beside the revision's work files
handoff_session = $(LAYOUT) $(1) > $(2).log 2>&1 || { tail -n 20 $(2).log; exit 1; }
# a static timer session that writes one stand-alone SDC (one mode, one corner)
sdc_session = sta -no_splash -exit scripts/handoff_sdc.tcl > $(1).log 2>&1 || { tail -n 20 $(1).log; exit 1; }

# $(call handoff_views,NAME,LAYOUT,DATABASE,PERIOD,SIGNOFF,DEFINES[,FUNCTIONAL_SDC])
# The views and their checksums are written even when a check of them fails, and the target fails after.
define handoff_views
	rm -rf $(HANDOFF_ROOT)/$(1) $(HANDOFF_ROOT)/work/$(1)
	mkdir -p $(HANDOFF_ROOT)/$(1) $(HANDOFF_ROOT)/work/$(1)
	signoff run $(5) --only parasitics -j 4 -D layout=$(2) $(6) --out $(HANDOFF_ROOT)/work/$(1)/parasitics_run
	$(PYTHON_EXE) scripts/fill_timing.py --netlist $(2)/gbb_routed.v \
	  --parasitics $(HANDOFF_ROOT)/work/$(1)/parasitics_run/parasitics --router-unfilled $(2)/8_unfilled.spef \
	  --router-filled $(2)/8_fill.spef --period $(4) --crossing-bound $${CROSSING_BOUND:-7.41} --sta sta \
	  --func-sdc $(or $(7),constraints/gbb_func.sdc) \
	  --work $(HANDOFF_ROOT)/work/$(1)/fill_load --threads 4 > $(HANDOFF_ROOT)/work/$(1)/fill_load.txt
	export SDC_FUNC=$(abspath $(or $(7),constraints/gbb_func.sdc)) \
	  HANDOFF_NAME=$(1) HANDOFF_DIR=$(abspath $(HANDOFF_ROOT)/$(1)) HANDOFF_DATABASE=$(abspath $(3)) \
	  HANDOFF_SPEF_DIR=$(abspath $(HANDOFF_ROOT)/work/$(1)/fill_load/parasitics) HANDOFF_PERIOD=$(4) && \
	for corner in slow typ fast; do \
	  export HANDOFF_CORNER=$$corner && \
	  $(call handoff_session,flow/handoff.tcl,$(HANDOFF_ROOT)/work/$(1)/liberty_$$corner) || exit 1; \
	done && \
	export HANDOFF_NETLIST=$(abspath $(HANDOFF_ROOT)/$(1)/gbb.v) && \
	for mode in func shift; do \
	  for corner in slow typ fast; do \
	    export HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner && \
	    $(call sdc_session,$(HANDOFF_ROOT)/work/$(1)/sdc_$${mode}_$$corner) || exit 1; \
	  done; \
	done
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(HANDOFF_ROOT)/work/$(1)/fill_load/parasitics/$$corner.spef $(HANDOFF_ROOT)/$(1)/gbb_$$corner.spef || exit 1; \
	done
	cp $(2)/gbb.gds $(HANDOFF_ROOT)/$(1)/gbb.gds
	cp $(2)/gbb_filled.def $(HANDOFF_ROOT)/$(1)/gbb.def
	cp $(3) $(HANDOFF_ROOT)/$(1)/gbb.odb
	status=0; \
	$(PYTHON_EXE) scripts/check_handoff_sdc.py --netlist $(HANDOFF_ROOT)/$(1)/gbb.v \
	  --parasitics $(HANDOFF_ROOT)/work/$(1)/fill_load/parasitics --written $(HANDOFF_ROOT)/$(1) \
	  --func-sdc $(or $(7),constraints/gbb_func.sdc) --period $(4) --work $(HANDOFF_ROOT)/work/$(1)/sdc_check --jobs 4 | tee $(HANDOFF_ROOT)/work/$(1)/sdc_check.txt \
	  || status=1; \
	$(PYTHON_EXE) scripts/check_liberty_corners.py $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_ROOT)/$(1)/gbb_$(corner).lib) \
	  | tee $(HANDOFF_ROOT)/work/$(1)/liberty_check.txt || status=1; \
	( cd $(HANDOFF_ROOT)/$(1) && find . -maxdepth 1 -type f ! -name SHA256SUMS -printf '%f\n' | LC_ALL=C sort \
	  | xargs sha256sum > SHA256SUMS && sha256sum --check --strict --quiet SHA256SUMS ) || status=1; \
	if [ $$status -ne 0 ]; then echo "handoff $(1): a check of the views failed (see above)"; fi; exit $$status
endef

.PHONY: handoff handoff-base handoff-eco handoff-fast handoff-fix handoff-metal handoff-compact handoff-lp \
  handoff-capfix density checksums check-checksums
handoff: handoff-base handoff-eco handoff-fast handoff-fix handoff-metal handoff-compact handoff-lp handoff-capfix

handoff-base: $(LAYOUT_DIR)/gbb.gds
	$(call handoff_views,gbb,$(LAYOUT_DIR),$(BASE_DATABASE),$(BASE_PERIOD),signoff/gbb.toml,)

# The ECO revision comes from its last round's folder. ECO_SIGNOFF=signoff/gbb.toml with
# ECO_SIGNOFF_DEFINES="-D core_period=7.41" times the base layout as the faster revision instead.
handoff-eco: $(ECO_LAYOUT_DIR)/gbb.gds
	$(call handoff_views,gbb_eco,$(ECO_LAYOUT_DIR),$(ECO_DATABASE),$(ECO_PERIOD),$(ECO_SIGNOFF),$(ECO_SIGNOFF_DEFINES))

# the 143.27 MHz speed grade from its last round, with its own crossing bound
FAST_PERIOD := 6.98
handoff-fast: export CROSSING_BOUND := $(FAST_PERIOD)
handoff-fast: $(FAST_LAST)/gbb.gds
	$(call handoff_views,gbb_fast,$(FAST_LAST),$(FAST_LAST)/8_fill.odb,$(FAST_PERIOD),signoff/gbb_fast.toml,-D base=$(LAYOUT_DIR))

# the gap timeout revision, at the ECO revision's period
handoff-fix: $(FIX_LAST)/gbb.gds
	$(call handoff_views,gbb_fix,$(FIX_LAST),$(FIX_LAST)/8_fill.odb,$(ECO_PERIOD),signoff/gbb_fix.toml,-D base=$(LAYOUT_DIR))

# its ID stepping, at gbb_fix's period
handoff-metal: $(METAL_LAYOUT)/gbb.gds
	$(call handoff_views,gbb_metal,$(METAL_LAYOUT),$(METAL_LAYOUT)/8_fill.odb,$(ECO_PERIOD),signoff/gbb_metal.toml,-D start=$(FIX_LAST))

# the derivative, with its own macros, constraints and snapshot read exception
handoff-compact: export DERIVATIVE_SETTINGS := $(abspath flow/compact/settings.tcl)
handoff-compact: compact
	$(call handoff_views,gbb_compact,$(COMPACT_DIR),$(COMPACT_DIR)/8_fill.odb,7.41,signoff/gbb_compact.toml,,constraints/gbb_compact_func.sdc)

# the low-power stepping, at the ECO revision's period, whose abstract must keep gbb_fix's outline and pins
handoff-lp: export DERIVATIVE_SETTINGS := $(abspath flow/lp/settings.tcl)
handoff-lp: lp handoff-fix
	$(call handoff_views,gbb_lp,$(LP_DIR),$(LP_DIR)/8_fill.odb,$(ECO_PERIOD),signoff/gbb_lp.toml,-D start=$(FIX_LAST))
	$(PYTHON_EXE) scripts/compare_lef.py $(HANDOFF_ROOT)/gbb_fix/gbb.lef $(HANDOFF_ROOT)/gbb_lp/gbb.lef | \
	  tee $(HANDOFF_ROOT)/work/gbb_lp/lef_check.txt

# stepping 0x03, at gbb_fix's period, whose abstract must be gbb_fix's
handoff-capfix: $(CAPFIX_LAYOUT)/gbb.gds handoff-fix
	$(call handoff_views,gbb_capture_fix,$(CAPFIX_LAYOUT),$(CAPFIX_LAYOUT)/8_fill.odb,$(ECO_PERIOD),signoff/gbb_capture_fix.toml,-D start=$(FIX_LAST))
	$(PYTHON_EXE) scripts/compare_lef.py $(HANDOFF_ROOT)/gbb_fix/gbb.lef $(HANDOFF_ROOT)/gbb_capture_fix/gbb.lef | \
	  tee $(HANDOFF_ROOT)/work/gbb_capture_fix/lef_check.txt

# lowest and highest density of each filled layer over the 800 um windows of every revision's GDS
DENSITY_WINDOWS_GDS = $(LAYOUT_DIR)/gbb.gds $(ECO_LAYOUT_DIR)/gbb.gds $(FAST_LAST)/gbb.gds $(FIX_LAST)/gbb.gds \
  $(METAL_LAYOUT)/gbb.gds $(COMPACT_DIR)/gbb.gds $(LP_DIR)/gbb.gds $(CAPFIX_LAYOUT)/gbb.gds
.PHONY: density-windows
density-windows:
	mkdir -p build/density_windows
	$(PYTHON_EXE) scripts/density_windows.py --jobs 4 $(DENSITY_WINDOWS_GDS) > build/density_windows/report.txt
	cat build/density_windows/report.txt

# metal density of the block by the kit's own deck, outside CI
# The deck exits with 1 whenever a layer is below its minimum, as every metal of the block without fill
# is. The summary fails instead when the deck's table or marker database is incomplete.
DENSITY_DIR ?= $(LAYOUT_DIR)/density
DENSITY_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py

density: $(LAYOUT_DIR)/gbb.gds
	rm -rf $(DENSITY_DIR) && mkdir -p $(DENSITY_DIR)
	$(PYTHON_EXE) $(DENSITY_DECK) --path=$(abspath $<) --topcell=gbb --density_only --density_thr=4 \
	  --run_dir=$(abspath $(DENSITY_DIR)) > $(DENSITY_DIR)/run.log 2>&1 || [ $$? -eq 1 ]
	$(PYTHON_EXE) scripts/density_summary.py --log $(DENSITY_DIR)/gbb_gbb_density.log \
	  --report $(DENSITY_DIR)/gbb_gbb_density.lyrdb | tee $(DENSITY_DIR)/summary.txt

# SHA-256 of each revision's routed DEF, netlist and GDS, as recorded from a named build, so that a rebuild
# can be checked against them: make checksums writes the record, make check-checksums compares a build with it
VIEW_SUMS ?= runs/views.sha256
VIEW_FILES = $(LAYOUT_DIR)/gbb_routed.def \
  $(foreach dir,$(LAYOUT_DIR) $(ECO_LAYOUT_DIR) $(FAST_LAST) $(FIX_LAST) $(METAL_LAYOUT),$(dir)/gbb_filled.def $(dir)/gbb_routed.v $(dir)/gbb.gds) \
  $(COMPACT_DIR)/gbb_routed.def $(COMPACT_DIR)/gbb_filled.def $(COMPACT_DIR)/gbb_routed.v $(COMPACT_DIR)/gbb.gds \
  $(LP_DIR)/gbb_routed.def $(LP_DIR)/gbb_filled.def $(LP_DIR)/gbb_routed.v $(LP_DIR)/gbb.gds \
  $(CAPFIX_LAYOUT)/gbb_routed.def $(CAPFIX_LAYOUT)/gbb_filled.def $(CAPFIX_LAYOUT)/gbb_routed.v $(CAPFIX_LAYOUT)/gbb.gds

checksums:
	{ echo "# SHA-256 of the base's unfilled routed DEF and of the filled DEF, netlist and GDS of gbb, gbb_eco,"; \
	  echo "# gbb_fast, gbb_fix and gbb_metal, and of the unfilled and filled DEF, netlist and GDS of gbb_compact,"; \
	  echo "# gbb_lp and gbb_capture_fix, written by make checksums from the build that the revisions record"; \
	  echo "# names; make check-checksums compares a build with these lines"; \
	  sha256sum $(VIEW_FILES); } > $(VIEW_SUMS).new && mv $(VIEW_SUMS).new $(VIEW_SUMS)

check-checksums:
	grep -v '^#' $(VIEW_SUMS) | sha256sum --check --strict -
