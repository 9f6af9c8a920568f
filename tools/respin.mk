# ============================================================================
# respin.mk  Synthesis and equivalence of a respin variant
# ============================================================================
# The rules of tools.mk run again in a sub-make, on the RTL of the patched
# tree and with their folders moved below $(RESPIN_DIR).
RESPIN_SYNTH_DIR       = $(RESPIN_DIR)/synth
RESPIN_RTL             = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(RESPIN_DESIGN)"))["files"]))')
RESPIN_ROUTED_NETLIST ?= build/flow/results/asap7/$(DESIGN_TOP)/$(RESPIN_VARIANT)/6_final.v
RESPIN_EQUIVALENCE    ?= $(realpath build)/respin/$(RESPIN_VARIANT)/equivalence

respin_tools = $(MAKE) --no-print-directory SYNTH_DIR=$(RESPIN_SYNTH_DIR) RTL_FILES="$(RESPIN_RTL)"

.PHONY: respin-synth respin-equivalence

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
respin-synth: respin-design
	$(respin_tools) netlist

# ----------------------------------------------------------------------------
# Equivalence of the routed respin with the patched RTL
# ----------------------------------------------------------------------------
# The same two jobs as the base: the respin's synthesized netlist against the
# patched RTL, then the routed netlist against the synthesized one, scan held
# off. The routed netlist is copied first, because a layout run may rewrite it.
respin-equivalence: respin-design
	@test -s "$(RESPIN_ROUTED_NETLIST)" || { echo "FAIL  respin equivalence: $(RESPIN_ROUTED_NETLIST) is missing"; exit 1; }
	@test -d "$(realpath build)" || { echo "FAIL  respin equivalence: no build folder"; exit 1; }
	rm -rf $(RESPIN_EQUIVALENCE)
	mkdir -p $(RESPIN_EQUIVALENCE)/netlist
	cp $(RESPIN_ROUTED_NETLIST) $(RESPIN_EQUIVALENCE)/netlist/$(DESIGN_TOP).v
	@$(respin_tools) eqcheck EQCHECK_NETLIST=$(RESPIN_EQUIVALENCE)/netlist/$(DESIGN_TOP).v \
	  EQCHECK_DIR=$(RESPIN_EQUIVALENCE)/check
