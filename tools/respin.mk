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

.PHONY: respin-synth respin-equivalence respin-equivalence-fault

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
respin-synth: respin-design
	$(respin_tools) netlist

# ----------------------------------------------------------------------------
# Equivalence of the routed respin with the patched RTL
# ----------------------------------------------------------------------------
# The routed netlist is copied first, because a layout run may rewrite it.
respin-equivalence: respin-design
	@test -s "$(RESPIN_ROUTED_NETLIST)" || { echo "FAIL  respin equivalence: $(RESPIN_ROUTED_NETLIST) is missing"; exit 1; }
	@test -d "$(realpath build)" || { echo "FAIL  respin equivalence: no build folder"; exit 1; }
	rm -rf $(RESPIN_EQUIVALENCE)
	mkdir -p $(RESPIN_EQUIVALENCE)/netlist
	cp $(RESPIN_ROUTED_NETLIST) $(RESPIN_EQUIVALENCE)/netlist/$(DESIGN_TOP).v
	@$(respin_tools) respin-eqcheck EQCHECK_NETLIST=$(RESPIN_EQUIVALENCE)/netlist/$(DESIGN_TOP).v \
	  EQCHECK_DIR=$(RESPIN_EQUIVALENCE)/check

# Three jobs. The first proves the respin's synthesized netlist equal to the
# patched RTL, as for the base. The spare flops of the grant limit hold the
# complement of their RTL registers under spare names, so the synthesized
# netlist is compared next with a stand-in of the routed one, in which those
# flops carry the registers' names and hold their values through an inverter
# at D and QN. The third job proves the stand-in equal to the routed netlist
# register by register, with those flops renamed alone and either polarity
# allowed. Scan is held off in the last two, as for the base.
RESPIN_ROUTED_DIR := build/flow/results/asap7/$(DESIGN_TOP)/$(RESPIN_VARIANT)
RESPIN_CELLS    = $(wordlist 1,$(words $(RESPIN_GATES_$(RESPIN_VARIANT))),\
                    $(RESPIN_ROUTED_DIR)/eco_cells_change1.txt $(RESPIN_ROUTED_DIR)/eco_cells_change2.txt)

.PHONY: respin-eqcheck
respin-eqcheck: $(EQCHECK_NETLIST) $(SYNTH_NETLIST)
	@test -n "$(RESPIN_GATES_$(RESPIN_VARIANT))" || { echo "FAIL  respin equivalence: no gate modules for $(RESPIN_VARIANT)"; exit 1; }
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/layout/in $(EQCHECK_DIR)/spares/in
	@$(call eqcheck_synthesis,$(EQCHECK_DIR)/synthesis)
	python3 scripts/trim_netlist.py $(SYNTH_NETLIST) --top $(DESIGN_TOP) \
	  $(addprefix --remove-port ,$(SCAN_OUTPUTS)) --output $(EQCHECK_DIR)/layout/in/synthesis.v
	python3 scripts/trim_netlist.py $(EQCHECK_NETLIST) --top $(DESIGN_TOP) \
	  $(addprefix --remove-port ,$(SCAN_OUTPUTS)) --output $(EQCHECK_DIR)/routed.v
	python3 scripts/spare_registers.py $(EQCHECK_DIR)/routed.v --gates $(RESPIN_GATES_$(RESPIN_VARIANT)) \
	  --cells $(RESPIN_CELLS) --registers eco/spare_registers.txt --synthesized $(SYNTH_NETLIST) \
	  --renamed $(EQCHECK_DIR)/spares/in/netlist.v --stand-in $(EQCHECK_DIR)/layout/in/netlist.v
	cp $(EQCHECK_DIR)/layout/in/netlist.v $(EQCHECK_DIR)/spares/in/stand_in.v
	@$(call eqcheck_job,$(EQCHECK_DIR)/layout,['in/synthesis.v'],['in/netlist.v'],"constants: {$(SCAN_CONSTANT)}"); \
	$(call eqcheck_run,$(EQCHECK_DIR)/layout,layout)
	@$(call eqcheck_job,$(EQCHECK_DIR)/spares,['in/stand_in.v'],['in/netlist.v'],"constants: {$(SCAN_CONSTANT)}" \
	  "registers: paired" "polarity: either" "controls: plain" "cloned_gates: allow"); \
	$(call eqcheck_run,$(EQCHECK_DIR)/spares,spares)

# In a copy of the routed netlist the spare AND-OR-invert gate that drives
# pipe 0's head_first becomes an OR-AND-invert. The layout job must find the
# difference and end with exit 1.
RESPIN_EQUIVALENCE_FAULT = $(RESPIN_EQUIVALENCE)/fault
RESPIN_GATE_LINE        := ^\s*[A-Z][A-Za-z0-9]*_ASAP7_75t_[A-Z]+\s+\w+\s*\(

respin-equivalence-fault: respin-design
	@test -s "$(RESPIN_ROUTED_NETLIST)" || { echo "FAIL  respin equivalence: $(RESPIN_ROUTED_NETLIST) is missing"; exit 1; }
	@test -d "$(realpath build)" || { echo "FAIL  respin equivalence: no build folder"; exit 1; }
	rm -rf $(RESPIN_EQUIVALENCE_FAULT)
	mkdir -p $(RESPIN_EQUIVALENCE_FAULT)
	@line=$$(grep -E '$(RESPIN_GATE_LINE)' eco/grant_limit.v | grep -n ' pipe0_first_gate ' | cut -d: -f1); \
	spare=$$(sed -n "$${line:-0}p" $(RESPIN_ROUTED_DIR)/eco_cells_change1.txt); \
	test -n "$$spare" || { echo "FAIL  respin-equivalence-fault: no spare stands for pipe0_first_gate"; exit 1; }; \
	echo "respin-equivalence-fault: $$spare becomes an OAI22"; \
	perl -pe "s/\bAOI22x1(_ASAP7_75t_\w+\s+$$spare\b)/OAI22x1\$$1/" $(RESPIN_ROUTED_NETLIST) \
	  > $(RESPIN_EQUIVALENCE_FAULT)/$(DESIGN_TOP).v
	! cmp -s $(RESPIN_ROUTED_NETLIST) $(RESPIN_EQUIVALENCE_FAULT)/$(DESIGN_TOP).v
	! $(respin_tools) respin-eqcheck EQCHECK_NETLIST=$(RESPIN_EQUIVALENCE_FAULT)/$(DESIGN_TOP).v \
	  EQCHECK_DIR=$(RESPIN_EQUIVALENCE_FAULT)/check > $(RESPIN_EQUIVALENCE_FAULT)/verdict.txt 2>&1
	grep -E '^(PASS|FAIL)  ' $(RESPIN_EQUIVALENCE_FAULT)/verdict.txt
	grep -qE '^FAIL  layout: exit 1, ' $(RESPIN_EQUIVALENCE_FAULT)/verdict.txt
