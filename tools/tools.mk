# ============================================================================
# tools.mk  Tool commands, synthesis and equivalence rules
# ============================================================================

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------
SYNTH_EXE    := gatesyn
EQCHECK_EXE  := eqcheck
SIM_EXE      := poppy
OPENROAD_EXE := $(or $(shell command -v laypnr),laypnr)

# ----------------------------------------------------------------------------
# Design and kit
# ----------------------------------------------------------------------------
DESIGN_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])')
RTL_FILES  := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Slow corner. LVT comes first: it sets the units (ps, fF) and gives every
# flop and clock gate. SLVT logic is offered for the critical paths. The
# memories' views are in ns, so they come last.
SYNTH_LIBS := \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/fakeram_256x128.lib \
	$(ASAP7_LIB_DIR)/fakeram_256x64.lib \
	$(ASAP7_LIB_DIR)/fakeregfile_128x64.lib

# The platform's own list, and DFFHQx4, which has no scan twin
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH_DIR     := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_TOP).v
SYNTH_SDC     := $(SYNTH_DIR)/$(DESIGN_TOP).sdc
SYNTH_THREADS := 4

.PHONY: netlist
netlist: $(SYNTH_NETLIST) $(SYNTH_SDC)

$(SYNTH_NETLIST): $(RTL_FILES) design.json constraints/gelada_rru.sdc tools/synth.tcl
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/reports
	mkdir -p $(SYNTH_DIR)/reports
	SYNTH_TOP=$(DESIGN_TOP) \
	SYNTH_RTL="$(RTL_FILES)" \
	SYNTH_LIBS="$(SYNTH_LIBS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_SDC=constraints/gelada_rru.sdc \
	SYNTH_NETLIST=$@ \
	SYNTH_STAGES=$(SYNTH_DIR)/stages \
	SYNTH_REPORTS=$(SYNTH_DIR)/reports \
	SYNTH_THREADS=$(SYNTH_THREADS) \
	$(SYNTH_EXE) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -n 40 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[012]|PROOF-001' $(SYNTH_DIR)/synth.log || true

# The layout flow copies this file and sources it again after the clock tree,
# so it must stand alone.
$(SYNTH_SDC): constraints/gelada_rru.sdc
	mkdir -p $(SYNTH_DIR)
	cp $< $@

# ----------------------------------------------------------------------------
# Equivalence of a netlist with the RTL
# ----------------------------------------------------------------------------
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real build folder with its inputs one level below.
EQCHECK_NETLIST ?= $(SYNTH_NETLIST)
EQCHECK_HINTS   ?= $(SYNTH_DIR)/stages
EQCHECK_DIR      = $(realpath build)/eqcheck

comma := ,
space := $() $()

.PHONY: eqcheck
eqcheck: $(EQCHECK_NETLIST)
	test -d "$(realpath build)"
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/in
	cp $(EQCHECK_NETLIST) $(EQCHECK_DIR)/in/netlist.v
	cp -r $(EQCHECK_HINTS) $(EQCHECK_DIR)/in/hints
	$(SYNTH_EXE) ref --top $(DESIGN_TOP) $(addprefix --lib ,$(SYNTH_LIBS)) \
		--findings $(EQCHECK_DIR)/in/ref.findings -o $(EQCHECK_DIR)/in/ref.v $(RTL_FILES)
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN_TOP)'"; \
	  echo "verilog_design2_top: '$(DESIGN_TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SYNTH_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'pclk']"; \
	  echo "control_rule: off"; \
	  echo "hints: ['in/hints']"; \
	  echo "threads: $(SYNTH_THREADS)"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	} > $(EQCHECK_DIR)/job.yaml
	cd $(EQCHECK_DIR) && $(EQCHECK_EXE) --config job.yaml

include tools/checks.mk
