# what each entry point uses, checked when make starts and before any stage runs, so that a missing
# command, Python module, folder or variable stops the build at once with its name
# (scripts/check_needs.sh; "Building on a new machine" in tools/README.rst says what provides each)

KIT_NEEDS := env:PDK_ROOT env:FLOW_HOME dir:$(PDK_ROOT)/ihp-sg13g2/libs.ref dir:$(FLOW_HOME)/platforms/ihp-sg13g2
SYNTH_NEEDS := $(KIT_NEEDS) $(SYNTH_TOOL) python3
LAYOUT_NEEDS := $(SYNTH_NEEDS) $(LAYOUT_TOOL) signoff sha256sum cmp tee python:$(PYTHON_EXE):klayout.db
DECK_NEEDS := $(KIT_NEEDS) klayout python:$(PYTHON_EXE):klayout.db dir:$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc
PICTURE_NEEDS := openroad python:$(PYTHON_EXE):numpy python:$(PYTHON_EXE):klayout.lay
OWN_NEEDS := $(SIM_TOOL) openroad sta timeout $(PYTHON_EXE) $(DECK_NEEDS)
ECO_NEEDS := $(LAYOUT_NEEDS) $(OWN_NEEDS) $(EQUIV_TOOL) tclsh
HANDOFF_NEEDS := $(ECO_NEEDS) sta find xargs sort

NEEDS_synth := $(SYNTH_NEEDS)
$(foreach goal,floorplan pdn place congestion cts global-route route close fill gds check-floorplan power-sources \
  equiv-place equiv-routed compact-equiv-routed,$(eval NEEDS_$(goal) := $(LAYOUT_NEEDS) \
  $(if $(filter equiv-place equiv-routed compact-equiv-routed,$(goal)),$(EQUIV_TOOL) tclsh)))
NEEDS_pictures := $(LAYOUT_NEEDS) $(PICTURE_NEEDS)
NEEDS_fill-picture := $(LAYOUT_NEEDS) $(PICTURE_NEEDS)
NEEDS_metal-picture := $(LAYOUT_NEEDS) $(PICTURE_NEEDS)
NEEDS_own-checks := $(LAYOUT_NEEDS) $(OWN_NEEDS)
$(foreach goal,eco signoff-eco own-checks-eco eco-fast signoff-fast own-checks-fast,\
  $(eval NEEDS_$(goal) := $(ECO_NEEDS)))
$(foreach goal,fix metal capfix signoff-fix own-checks-fix signoff-metal own-checks-metal signoff-capfix \
  own-checks-capfix fix-sources fix-model metal-sources metal-model capfix-sources capfix-model,\
  $(eval NEEDS_$(goal) := $(ECO_NEEDS) patch))
NEEDS_signoff := $(ECO_NEEDS) $(PICTURE_NEEDS) patch
$(foreach goal,lp lp-sources lp-model lp-synth lp-place lp-global-route lp-check-floorplan lp-gate-check lp-power-sources \
  lp-equiv-place own-checks-lp lp-signoff,$(eval NEEDS_$(goal) := $(ECO_NEEDS) patch))
$(foreach goal,handoff handoff-base handoff-eco handoff-fast handoff-fix handoff-metal handoff-lp handoff-capfix,$(eval NEEDS_$(goal) := $(HANDOFF_NEEDS)))
NEEDS_density := $(LAYOUT_NEEDS) $(DECK_NEEDS)
NEEDS_density-windows := python:$(PYTHON_EXE):klayout.db
NEEDS_antenna-strict := $(LAYOUT_NEEDS) $(DECK_NEEDS)
NEEDS_model := gcc timeout
NEEDS_lp-port-equivalence := $(PYTHON_EXE) patch yosys sby yosys-abc z3
NEEDS_lp-capture-tests := $(SIM_TOOL) $(PYTHON_EXE) patch env:PDK_ROOT dir:$(PDK_ROOT)/ihp-sg13g2/libs.ref
$(foreach goal,netlist-benches netlist-benches-base netlist-benches-eco netlist-benches-fast netlist-benches-fix \
  netlist-benches-metal netlist-benches-compact netlist-benches-lp,\
  $(eval NEEDS_$(goal) := $(SIM_TOOL) $(PYTHON_EXE) patch env:PDK_ROOT dir:$(PDK_ROOT)/ihp-sg13g2/libs.ref))
NEEDS_repair-tests := $(SIM_TOOL) $(PYTHON_EXE) patch env:PDK_ROOT dir:$(PDK_ROOT)/ihp-sg13g2/libs.ref
NEEDS_repair-directed := $(NEEDS_repair-tests)
NEEDS_repair-faults := $(NEEDS_repair-tests)
NEEDS_repair-phases := $(NEEDS_repair-tests)
NEEDS_repair-phases-netlist := $(NEEDS_repair-tests)
NEEDS_fix-faults := $(SIM_TOOL) $(PYTHON_EXE) patch env:PDK_ROOT dir:$(PDK_ROOT)/ihp-sg13g2/libs.ref
NEEDS_checksums := sha256sum
NEEDS_check-checksums := sha256sum grep
# CI builds no GDS, so it needs no KLayout
$(foreach goal,ci ci-function ci-compact-function ci-model ci-capfix ci-flow ci-early ci-lp,\
  $(eval NEEDS_$(goal) := $(SYNTH_NEEDS) $(LAYOUT_TOOL) $(SIM_TOOL) $(EQUIV_TOOL) signoff tclsh sha256sum cmp tee patch))

# an item that is sure to be missing, to see the check stop a build: make signoff NEEDS_EXTRA=no-such-tool
NEEDS_EXTRA ?=
needs_items := $(sort $(foreach goal,$(or $(MAKECMDGOALS),floorplan),$(NEEDS_$(goal))) $(NEEDS_EXTRA))

ifeq ($(MAKELEVEL),0)
ifneq ($(strip $(needs_items)),)
ifneq ($(shell bash scripts/check_needs.sh $(needs_items) >&2; echo $$?),0)
$(error a command, module, folder or variable that this build uses is missing (listed above); "Building on a new machine" in tools/README.rst says what provides each)
endif
endif
endif

# Debian packages that the project uses beyond the machine's installed tools, installed when missing
SETUP_PACKAGES := rumur

.PHONY: setup
setup:
	@missing=; for package in $(SETUP_PACKAGES); do command -v $$package > /dev/null || missing="$$missing $$package"; done; \
	if [ -z "$$missing" ]; then echo "setup: nothing to install ($(SETUP_PACKAGES) present)"; exit 0; fi; \
	if [ "$$(id -u)" -ne 0 ] || ! command -v apt-get > /dev/null; then \
	  echo "setup: cannot install$$missing: installing needs root and apt-get" >&2; exit 1; fi; \
	echo "setup: installing the Debian packages$$missing"; \
	export DEBIAN_FRONTEND=noninteractive; \
	apt-get install -y -q --no-install-recommends $$missing || \
	  { apt-get update -q && apt-get install -y -q --no-install-recommends $$missing; }
