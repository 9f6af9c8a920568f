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

# Settings that the layout flow's repair steps take from the layout tool
export LAYOUT_TOOL_HOOK := $(CURDIR)/tools/layout_hook.tcl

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
# The checker refuses paths through links and inputs in its own folder, so
# each job runs in the real build folder with its inputs one level below.
# Only exit code 0 is a pass: a real fault can also end as 2, no answer.
EQCHECK_NETLIST  ?= $(SYNTH_NETLIST)
EQCHECK_HINTS    ?= $(SYNTH_DIR)/stages
EQCHECK_DIR      ?= $(realpath build)/eqcheck
EQCHECK_BUDGET_S ?= 3600

# Repair and the clock tree bring in RVT cells and SLVT flops. LVT stays
# first for the units, the memories last.
EQCHECK_LIBS := \
	$(filter-out $(ASAP7_LIB_DIR)/fake%,$(SYNTH_LIBS)) \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz \
	$(filter $(ASAP7_LIB_DIR)/fake%,$(SYNTH_LIBS))

# Scan chains of a layout netlist
SCAN_OUTPUTS  := scan_out
SCAN_CONSTANT := scan_en: 0

comma := ,
space := $() $()

# Job file: folder, golden, candidate, then lines special to the job
eqcheck_job = { \
	  echo "input_paths:"; \
	  echo "  - $(2)"; \
	  echo "  - $(3)"; \
	  echo "verilog_design1_top: '$(DESIGN_TOP)'"; \
	  echo "verilog_design2_top: '$(DESIGN_TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQCHECK_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "clock: ['clk', 'pclk']"; \
	  echo "control_rule: off"; \
	  printf '%s\n' $(4); \
	  echo "threads: $(SYNTH_THREADS)"; \
	  echo "budget_wall_s: $(EQCHECK_BUDGET_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	} > $(1)/job.yaml

# Run in the job's folder: folder, name of the step
eqcheck_run = status=0; \
	( cd $(1) && $(EQCHECK_EXE) --config job.yaml > run.log 2>&1 ) || status=$$?; \
	verdict=$$(grep -o 'Verdict: .*' $(1)/run.log | tail -n 1); \
	if [ $$status -eq 0 ]; then \
	  echo "PASS  $(2): $$verdict"; \
	else \
	  echo "FAIL  $(2): exit $$status, $${verdict:-no verdict} (see $(1)/run.log)"; exit 1; \
	fi

# The reference and the synthesized netlist, with every port
eqcheck_synthesis = \
	mkdir -p $(1)/in && \
	cp $(SYNTH_NETLIST) $(1)/in/netlist.v && \
	cp -r $(EQCHECK_HINTS) $(1)/in/hints && \
	$(SYNTH_EXE) ref --top $(DESIGN_TOP) $(addprefix --lib ,$(SYNTH_LIBS)) \
	  --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(RTL_FILES) > $(1)/ref.log 2>&1 || \
	  { tail -n 5 $(1)/ref.log; echo "FAIL  reference: gatesyn ref ended with an error"; exit 1; }; \
	$(call eqcheck_job,$(1),['in/ref.v'$(comma) 'in/ref.v.boxes'],['in/netlist.v'$(comma) 'in/ref.v.boxes'],\
	  "golden_x: free" "coarse_cells: true" "hints: ['in/hints']"); \
	$(call eqcheck_run,$(1),synthesis)

# A layout netlist is compared with the synthesized one, which the first job
# proves equal to the RTL. Taken straight against the RTL, the search found no
# partners for the registers behind the cloned clock gates and gave no answer.
# Scan shifts are held off and the chain outputs are taken off both netlists,
# because the RTL ties them low. Spare cells are kept, since nothing reads them
# while scan is held off.
.PHONY: eqcheck
eqcheck: $(EQCHECK_NETLIST) $(SYNTH_NETLIST)
	@test -d "$(realpath build)" || { echo "FAIL  equivalence: no build folder"; exit 1; }
	@test -s $(EQCHECK_NETLIST) || { echo "FAIL  equivalence: $(EQCHECK_NETLIST) is empty"; exit 1; }
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)
	@$(call eqcheck_synthesis,$(EQCHECK_DIR)/synthesis)
ifneq ($(abspath $(EQCHECK_NETLIST)),$(abspath $(SYNTH_NETLIST)))
	mkdir -p $(EQCHECK_DIR)/layout/in
	python3 scripts/trim_netlist.py $(SYNTH_NETLIST) --top $(DESIGN_TOP) \
	  $(addprefix --remove-port ,$(SCAN_OUTPUTS)) --output $(EQCHECK_DIR)/layout/in/synthesis.v
	python3 scripts/trim_netlist.py $(EQCHECK_NETLIST) --top $(DESIGN_TOP) \
	  $(addprefix --remove-port ,$(SCAN_OUTPUTS)) --output $(EQCHECK_DIR)/layout/in/netlist.v
	@$(call eqcheck_job,$(EQCHECK_DIR)/layout,['in/synthesis.v'],['in/netlist.v'],"constants: {$(SCAN_CONSTANT)}"); \
	$(call eqcheck_run,$(EQCHECK_DIR)/layout,layout)
endif

# ----------------------------------------------------------------------------
# Equivalence of the latest netlist
# ----------------------------------------------------------------------------
# The routed netlist where the layout has one, else the synthesized one. The
# netlist is copied first, because a layout run may rewrite it meanwhile.
ROUTED_NETLIST       = $(LAYOUT_DIR)/6_final.v
EQUIVALENCE_NETLIST ?= $(or $(wildcard $(ROUTED_NETLIST)),$(SYNTH_NETLIST))
EQUIVALENCE_DIR      = $(realpath build)/equivalence
EQUIVALENCE_COPY     = $(if $(filter $(abspath $(SYNTH_NETLIST)),$(abspath $(EQUIVALENCE_NETLIST))),$\
                         $(SYNTH_NETLIST),$(EQUIVALENCE_DIR)/netlist/$(DESIGN_TOP).v)

.PHONY: equivalence equivalence-fault
equivalence:
	@test -s "$(EQUIVALENCE_NETLIST)" || { echo "FAIL  equivalence: $(EQUIVALENCE_NETLIST) is missing"; exit 1; }
	@test -d "$(realpath build)" || { echo "FAIL  equivalence: no build folder"; exit 1; }
	mkdir -p $(EQUIVALENCE_DIR)/netlist
	$(if $(filter $(SYNTH_NETLIST),$(EQUIVALENCE_COPY)),,cp $(EQUIVALENCE_NETLIST) $(EQUIVALENCE_COPY))
	@$(MAKE) --no-print-directory eqcheck EQCHECK_NETLIST=$(EQUIVALENCE_COPY) EQCHECK_DIR=$(EQUIVALENCE_DIR)/check

# In a copy of the netlist the AND gate before the buffer of m_exc_tvalid
# becomes an OR. The layout job must find the difference and end with exit 1.
EQUIVALENCE_FAULT = $(EQUIVALENCE_DIR)/fault

equivalence-fault:
	@test -s "$(EQUIVALENCE_NETLIST)" || { echo "FAIL  equivalence: $(EQUIVALENCE_NETLIST) is missing"; exit 1; }
	@test -d "$(realpath build)" || { echo "FAIL  equivalence: no build folder"; exit 1; }
	rm -rf $(EQUIVALENCE_FAULT)
	mkdir -p $(EQUIVALENCE_FAULT)
	perl -0pe '($$net) = /\bBUF\w+ +\S+ +\(\.A\(([^()\s]+)\),\s*\.Y\(m_exc_tvalid\)\);/;' \
	  -e 's/\bAND(\d)(x\d_ASAP7_75t_[A-Z]+ [^;]*\.Y\(\Q$$net\E\)\);)/OR$$1$$2/ if defined $$net' \
	  $(EQUIVALENCE_NETLIST) > $(EQUIVALENCE_FAULT)/$(DESIGN_TOP).v
	! diff $(EQUIVALENCE_NETLIST) $(EQUIVALENCE_FAULT)/$(DESIGN_TOP).v || \
	  { echo "FAIL  equivalence-fault: no AND gate drives the buffer of m_exc_tvalid"; exit 1; }
	! $(MAKE) --no-print-directory eqcheck EQCHECK_NETLIST=$(EQUIVALENCE_FAULT)/$(DESIGN_TOP).v \
	  EQCHECK_DIR=$(EQUIVALENCE_FAULT)/check > $(EQUIVALENCE_FAULT)/verdict.txt 2>&1
	grep -E '^(PASS|FAIL)  ' $(EQUIVALENCE_FAULT)/verdict.txt
	grep -qE '^FAIL  layout: exit 1, ' $(EQUIVALENCE_FAULT)/verdict.txt

include tools/checks.mk
