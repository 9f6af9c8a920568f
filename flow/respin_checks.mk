# ============================================================================
# respin_checks.mk  Layer XOR and spare cell map of a respin revision
# ============================================================================
PYTHON_EXE       ?= python3
RESPIN_NAME       = $(or $(RESPIN_VARIANT),respin)
RESPIN_RESULTS   ?= $(CURDIR)/build/flow/results/asap7/gelada_rru
RESPIN_LAYOUT    ?= $(RESPIN_RESULTS)/$(RESPIN_NAME)
RESPIN_CHECKS    ?= $(CURDIR)/build/respin_checks
RESPIN_CHECK_DIR ?= $(RESPIN_CHECKS)/$(RESPIN_NAME)

.PHONY: layer-xor layer-xor-faults spare-map spare-map-faults

# ----------------------------------------------------------------------------
# Layer XOR: nothing but routing metal and vias may differ
# ----------------------------------------------------------------------------
BASE_GDS   ?= $(RESPIN_RESULTS)/base/6_final.gds
RESPIN_GDS ?= $(RESPIN_LAYOUT)/6_final.gds

layer-xor:
	mkdir -p $(RESPIN_CHECK_DIR)
	$(PYTHON_EXE) scripts/layer_xor.py $(BASE_GDS) $(RESPIN_GDS) --report $(RESPIN_CHECK_DIR)/layer_xor.rpt

# Copies of the base with one cell moved by a site and one cell resized.
# The XOR must end with exit 1, its verdict on differences, and show them
# on a layer of the kit's map.
XOR_FAULT_DIR := $(RESPIN_CHECKS)/layer_xor_faults

layer-xor-faults:
	rm -rf $(XOR_FAULT_DIR)
	mkdir -p $(XOR_FAULT_DIR)
	$(PYTHON_EXE) scripts/layer_xor_fault.py $(BASE_GDS) \
	  --moved $(XOR_FAULT_DIR)/moved.gds --resized $(XOR_FAULT_DIR)/resized.gds
	@for fault in moved resized; do \
	  status=0; \
	  $(PYTHON_EXE) scripts/layer_xor.py $(BASE_GDS) $(XOR_FAULT_DIR)/$$fault.gds \
	    --report $(XOR_FAULT_DIR)/$$fault.rpt > $(XOR_FAULT_DIR)/$$fault.log 2>&1 || status=$$?; \
	  tail -n 1 $(XOR_FAULT_DIR)/$$fault.log; \
	  if [ $$status -ne 1 ] || ! grep -qE '^DIFF +[^( ]' $(XOR_FAULT_DIR)/$$fault.log; then \
	    echo "FAIL  layer-xor-faults: the XOR missed the $$fault cell (exit $$status)"; exit 1; \
	  fi; \
	done
	@echo "PASS  layer-xor-faults: the XOR found the moved and the resized cell"

# ----------------------------------------------------------------------------
# Spare cell map
# ----------------------------------------------------------------------------
# The respin and its change lists are taken where they exist. Each revision
# has its own map, doc/spare_cells.rst being the one with both changes.
SPARE_BASE_DEF   ?= $(RESPIN_RESULTS)/base/6_final.def
SPARE_RESPIN_DEF ?= $(wildcard $(RESPIN_LAYOUT)/6_final.def)
SPARE_CHANGES    ?= $(foreach number,1 2,$(if $(wildcard $(RESPIN_LAYOUT)/eco_cells_change$(number).txt),\
                      --change $(number) $(RESPIN_LAYOUT)/eco_cells_change$(number).txt))
SPARE_MAP        ?= doc/spare_cells$(if $(filter-out respin,$(RESPIN_NAME)),_$(RESPIN_NAME)).rst

spare-map:
	python3 scripts/spare_map.py $(SPARE_BASE_DEF) $(if $(SPARE_RESPIN_DEF),--respin $(SPARE_RESPIN_DEF)) \
	  $(SPARE_CHANGES) --output $(SPARE_MAP)

# Lists against the base taken as its own respin: one names a macro, the
# other 30 spare gates. The map must fail on each and write nothing.
SPARE_FAULT_DIR := $(RESPIN_CHECKS)/spare_map_faults

spare-map-faults:
	rm -rf $(SPARE_FAULT_DIR)
	mkdir -p $(SPARE_FAULT_DIR)
	echo 'g_pipe[0].u_pipe.u_root.u_mem.u_macro' > $(SPARE_FAULT_DIR)/not_spare.txt
	seq 0 29 | sed 's/.*/spare_&_nand2x1_4/' > $(SPARE_FAULT_DIR)/thirty_gates.txt
	@for fault in not_spare:'is not a spare cell' thirty_gates:'uses 30 gates'; do \
	  name=$${fault%%:*}; status=0; \
	  python3 scripts/spare_map.py $(SPARE_BASE_DEF) --respin $(SPARE_BASE_DEF) \
	    --change 1 $(SPARE_FAULT_DIR)/$$name.txt --output $(SPARE_FAULT_DIR)/$$name.rst \
	    > $(SPARE_FAULT_DIR)/$$name.log 2>&1 || status=$$?; \
	  if [ $$status -ne 1 ] || [ -e $(SPARE_FAULT_DIR)/$$name.rst ] || \
	     ! grep "^FAIL  spare map: change 1.*$${fault#*:}" $(SPARE_FAULT_DIR)/$$name.log; then \
	    echo "FAIL  spare-map-faults: the map took the $$name list (exit $$status)"; exit 1; \
	  fi; \
	done
	@echo "PASS  spare-map-faults: the map refused both lists"
