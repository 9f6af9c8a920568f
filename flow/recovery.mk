# ============================================================================
# recovery.mk  Cell origin and clock capacitance reports
# ============================================================================
RECOVERY_DIR     ?= build/recovery
RECOVERY_LAYOUT  ?= build/flow/results/asap7/gelada_rru/base
RECOVERY_SIGNOFF ?= build/signoff/gelada_rru
RECOVERY_DEF     ?= $(RECOVERY_LAYOUT)/6_final.def
RECOVERY_SPEF    ?= $(RECOVERY_SIGNOFF)/parasitics/TT.spef
RECOVERY_POWER   ?= $(RECOVERY_SIGNOFF)/power/instances.tsv
RECOVERY_REPORT  ?= $(RECOVERY_SIGNOFF)/report.json
RECOVERY_LIMITS  ?= signoff/gelada_rru.limits.toml
RECOVERY_NETLIST ?= build/synth/gelada_rru.v

.PHONY: cell-origin clock-capacitance recovery-faults

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------
RECOVERY_LEFS   := $(wildcard $(FLOW_HOME)/platforms/asap7/lef/*.lef)
RECOVERY_MACROS := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
RECOVERY_LIBS   := $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach flavor,L R SL,\
                     $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(flavor)VT_TT_nldm_*.lib*)))
RECOVERY_MACRO_LIBS := $(foreach macro,$(RECOVERY_MACROS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

cell_origin = python3 scripts/cell_origin.py $(1) --netlist $(RECOVERY_NETLIST) --lef $(RECOVERY_LEFS)
clock_capacitance = python3 scripts/clock_capacitance.py $(1) --lef $(RECOVERY_LEFS) \
  --clock clk --frequency 1.35 --other-clock pclk 0.1 --voltage 0.7

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# The power groups of the sign-off report are reproduced from the instances,
# with the macro power that the limits state on top of Liberty's.
cell-origin:
	mkdir -p $(RECOVERY_DIR)
	$(call cell_origin,$(RECOVERY_DEF)) --power $(RECOVERY_POWER) --limits $(RECOVERY_LIMITS) \
	  --report $(RECOVERY_REPORT) --output $(RECOVERY_DIR)/cell_origin.rpt

clock-capacitance:
	mkdir -p $(RECOVERY_DIR)
	$(call clock_capacitance,$(RECOVERY_DEF)) --spef $(RECOVERY_SPEF) \
	  --liberty $(RECOVERY_LIBS) $(RECOVERY_MACRO_LIBS) --output $(RECOVERY_DIR)/clock_capacitance.rpt

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
# Each report must end with exit 1 and say why: a layout with a cell of no
# known origin, a power file that is missing, parasitics that stop after the
# first net, and Liberty without the memories.
RECOVERY_FAULT_DIR := $(RECOVERY_DIR)/faults

recovery-faults:
	rm -rf $(RECOVERY_FAULT_DIR)
	mkdir -p $(RECOVERY_FAULT_DIR)
	awk '/^COMPONENTS [0-9]+ ;/ { print "COMPONENTS " $$2 + 1 " ;"; \
	  print "    - stray_buffer BUFx2_ASAP7_75t_L + PLACED ( 0 0 ) N ;"; next } { print }' \
	  $(RECOVERY_DEF) > $(RECOVERY_FAULT_DIR)/stray.def
	sed '/^\*D_NET/q' $(RECOVERY_SPEF) > $(RECOVERY_FAULT_DIR)/first_net.spef
	@for fault in \
	  "stray_cell|no origin fits 1 instance: stray_buffer|$(call cell_origin,$(RECOVERY_FAULT_DIR)/stray.def)" \
	  "no_power|power file $(RECOVERY_FAULT_DIR)/missing.tsv is missing|$(call cell_origin,$(RECOVERY_DEF)) --power $(RECOVERY_FAULT_DIR)/missing.tsv" \
	  "first_net|clock nets have no \*D_NET|$(call clock_capacitance,$(RECOVERY_DEF)) --spef $(RECOVERY_FAULT_DIR)/first_net.spef --liberty $(RECOVERY_LIBS) $(RECOVERY_MACRO_LIBS)" \
	  "no_memories|no Liberty capacitance for fake|$(call clock_capacitance,$(RECOVERY_DEF)) --spef $(RECOVERY_SPEF) --liberty $(RECOVERY_LIBS)"; do \
	  name=$${fault%%|*}; rest=$${fault#*|}; expect=$${rest%%|*}; command=$${rest#*|}; status=0; \
	  $$command > $(RECOVERY_FAULT_DIR)/$$name.log 2>&1 || status=$$?; \
	  tail -n 1 $(RECOVERY_FAULT_DIR)/$$name.log; \
	  if [ $$status -ne 1 ] || ! grep -q "^FAIL .*$$expect" $(RECOVERY_FAULT_DIR)/$$name.log; then \
	    echo "FAIL  recovery-faults: the $$name fault was not caught (exit $$status)"; exit 1; \
	  fi; \
	done
	@echo "PASS  recovery-faults: both reports failed on all four faults"
