# ============================================================================
# checks.mk  Reset, scan, clock tree and cell checks
# ============================================================================

CHECK_DIR  := build/checks
LAYOUT_DIR := $(CURDIR)/build/flow/results/asap7/$(DESIGN_TOP)/$(or $(FLOW_VARIANT),base)
SIM_CHECK  := SIM_EXE=$(SIM_EXE) tools/sim_check.sh

.PHONY: check-reset check-reset-rtl check-reset-netlist check-reset-fault
.PHONY: check-scan check-scan-fault check-clock check-clock-fault check-cells check-cells-fault

# ----------------------------------------------------------------------------
# Cell models and layout netlists
# ----------------------------------------------------------------------------
# The platform's models are RVT only, so models of all three flavours are
# written from the typical Liberty at run time.
CELL_LIBS := $(foreach group,SIMPLE AO OA INVBUF SEQ,$(foreach flavor,L SL R,\
               $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(flavor)VT_TT_nldm_*.lib*)))
CELL_MODELS  := $(CHECK_DIR)/cells/asap7_cells.v
MACRO_MODELS := $(wildcard tb/models/fake*.sv)

$(CELL_MODELS): scripts/cell_models.py
	@test $(words $(CELL_LIBS)) -eq 15 || \
	  { echo "FAIL  cell models: $(words $(CELL_LIBS)) of 15 Liberty files in $(ASAP7_LIB_DIR)"; exit 1; }
	python3 scripts/cell_models.py --output $@ $(CELL_LIBS)

# A layout's DEF becomes a netlist without taps and fill.
$(CHECK_DIR)/netlists/%.v: $(LAYOUT_DIR)/%.def scripts/write_netlist.tcl
	@mkdir -p $(dir $@)
	LAYOUT_DEF=$< NETLIST_OUT=$(abspath $@) $(OPEN_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/write_netlist.tcl \
	  RUN_LOG_NAME_STEM=netlist_$* > $(CHECK_DIR)/netlists/$*.log 2>&1 || \
	  { grep '^FAIL' $(CHECK_DIR)/netlists/$*.log || tail -n 5 $(CHECK_DIR)/netlists/$*.log; exit 1; }
	@test -s $@ || { echo "FAIL  netlist: $@ was not written"; exit 1; }

# ----------------------------------------------------------------------------
# Reset: no control output unknown after reset
# ----------------------------------------------------------------------------
RESET_BENCH   := tb/gelada_rru_reset_tb.sv
RESET_TOP     := gelada_rru_reset_tb
RESET_RTL     ?= $(RTL_FILES)
RESET_NETLIST ?= $(SYNTH_NETLIST)
RESET_TAG      = $(if $(filter $(SYNTH_NETLIST),$(RESET_NETLIST)),synth,$(basename $(basename $(notdir $(RESET_NETLIST)))))

check-reset: check-reset-rtl check-reset-netlist

check-reset-rtl:
	@$(SIM_CHECK) reset-rtl $(RESET_TOP) $(CHECK_DIR)/reset/rtl.log \
	  $(RESET_RTL) $(wildcard tb/models/*.sv) $(RESET_BENCH)

# The synthesized netlist is checked as it stands and never rebuilt here.
check-reset-netlist: $(CELL_MODELS) | $(RESET_NETLIST)
	@$(SIM_CHECK) reset-$(RESET_TAG) $(RESET_TOP) $(CHECK_DIR)/reset/$(RESET_TAG).log \
	  $(CELL_MODELS) $(MACRO_MODELS) $(RESET_NETLIST) $(RESET_BENCH)

# The exception output's valid register loses its reset.
RESET_FAULT := $(CHECK_DIR)/reset_fault

check-reset-fault:
	rm -rf $(RESET_FAULT)
	mkdir -p $(RESET_FAULT)/rtl
	cp $(RTL_FILES) $(RESET_FAULT)/rtl/
	perl -0pi -e 's/if \(rst\)\s*valid <= 1.b0;\s*else if \(load\)/if (load)/' $(RESET_FAULT)/rtl/rru_exc_out.sv
	! cmp -s rtl/rru_exc_out.sv $(RESET_FAULT)/rtl/rru_exc_out.sv
	! $(SIM_CHECK) reset-fault $(RESET_TOP) $(RESET_FAULT)/run.log \
	  $(addprefix $(RESET_FAULT)/,$(RTL_FILES)) $(wildcard tb/models/*.sv) $(RESET_BENCH) > $(RESET_FAULT)/verdict.txt
	cat $(RESET_FAULT)/verdict.txt
	grep -qE '^FAIL  reset-fault: unknown after release: m_exc_tvalid \(' $(RESET_FAULT)/verdict.txt

# ----------------------------------------------------------------------------
# Scan: a pattern through every chain of a stitched netlist
# ----------------------------------------------------------------------------
# The chains are stitched along the clock tree's leaves, so the routed layout
# is the default. A layout from before the tree holds no chains.
SCAN_DEF     ?= $(LAYOUT_DIR)/6_final.def
SCAN_NETLIST ?= $(CHECK_DIR)/netlists/$(basename $(notdir $(SCAN_DEF))).v
SCAN_TAG      = $(basename $(basename $(notdir $(SCAN_NETLIST))))
SCAN_BENCH   := tb/gelada_rru_scan_tb.sv
SCAN_TOP     := gelada_rru_scan_tb

# Chain lengths and polarity come from the netlist, then the bench shifts.
scan_run = python3 scripts/scan_chains.py $(2) --chains $(3)/chains.hex && \
  $(SIM_CHECK) $(1) $(SCAN_TOP) $(3)/shift.log +chains=$(abspath $(3))/chains.hex \
    $(CELL_MODELS) $(MACRO_MODELS) $(2) $(SCAN_BENCH)

check-scan: $(CELL_MODELS) $(SCAN_NETLIST)
	@mkdir -p $(CHECK_DIR)/scan/$(SCAN_TAG)
	@$(call scan_run,scan-$(SCAN_TAG),$(SCAN_NETLIST),$(CHECK_DIR)/scan/$(SCAN_TAG))

# One scan input in the middle of the chains is left open. The trace must
# find the cut, and the shift with the intact netlist's lengths must fail.
SCAN_FAULT := $(CHECK_DIR)/scan_fault

check-scan-fault: $(CELL_MODELS) $(SCAN_NETLIST)
	rm -rf $(SCAN_FAULT)
	mkdir -p $(SCAN_FAULT)/intact
	awk '/\.SI\(/ && ++count == 5000 { sub(/\.SI\([^)]*\)/, ".SI()") } 1' $(SCAN_NETLIST) > $(SCAN_FAULT)/cut.v
	! cmp -s $(SCAN_NETLIST) $(SCAN_FAULT)/cut.v
	! { $(call scan_run,scan-fault,$(SCAN_FAULT)/cut.v,$(SCAN_FAULT)); } > $(SCAN_FAULT)/verdict.txt
	cat $(SCAN_FAULT)/verdict.txt
	grep -qE '^FAIL  scan: chain [0-9]+ is cut after [0-9]+ flops' $(SCAN_FAULT)/verdict.txt
	python3 scripts/scan_chains.py $(SCAN_NETLIST) --chains $(SCAN_FAULT)/intact/chains.hex
	! $(SIM_CHECK) scan-fault-shift $(SCAN_TOP) $(SCAN_FAULT)/intact/shift.log \
	  +chains=$(abspath $(SCAN_FAULT))/intact/chains.hex \
	  $(CELL_MODELS) $(MACRO_MODELS) $(SCAN_FAULT)/cut.v $(SCAN_BENCH) > $(SCAN_FAULT)/intact/verdict.txt
	cat $(SCAN_FAULT)/intact/verdict.txt
	grep -qE '^FAIL  scan-fault-shift: 1 chains shift wrongly' $(SCAN_FAULT)/intact/verdict.txt

# ----------------------------------------------------------------------------
# Clock tree and cells: reports on a layout
# ----------------------------------------------------------------------------
# The reports run in openroad with the flow's settings, because the router's
# own databases are read back only as DEF.
open_check = status=0; \
  $(3) $(OPEN_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/$(1).tcl RUN_LOG_NAME_STEM=$(2) \
    > $(CHECK_DIR)/logs/$(2).log 2>&1 || status=$$?; \
  grep -E '^clock  ' $(CHECK_DIR)/logs/$(2).log; \
  verdict=$$(grep -E '^(PASS|FAIL)  ' $(CHECK_DIR)/logs/$(2).log | tail -n 1); \
  case $$status:$$verdict in \
    0:PASS*) echo "$$verdict" ;; \
    *:FAIL*) echo "$$verdict"; exit 1 ;; \
    *) echo "FAIL  $(1): no verdict, exit $$status (see $(CHECK_DIR)/logs/$(2).log)"; exit 1 ;; \
  esac

CLOCK_DEF  ?= $(LAYOUT_DIR)/4_cts.odb.def
CLOCK_SPEF ?=
CLOCK_SDC  ?= constraints/gelada_rru_func.sdc
CELLS_DEF  ?= $(LAYOUT_DIR)/3_place.odb.def

check-clock: $(CLOCK_DEF)
	@mkdir -p $(CHECK_DIR)/logs
	@$(call open_check,clock_report,clock_report,LAYOUT_DEF=$(CLOCK_DEF) LAYOUT_SPEF=$(CLOCK_SPEF) CLOCK_SDC=$(abspath $(CLOCK_SDC)))

# The placed layout has no clock tree.
check-clock-fault: $(LAYOUT_DIR)/3_place.odb.def
	@mkdir -p $(CHECK_DIR)/logs
	! ( $(call open_check,clock_report,clock_report_fault,LAYOUT_DEF=$< LAYOUT_SPEF= CLOCK_SDC=$(abspath $(CLOCK_SDC))) ) \
	  > $(CHECK_DIR)/logs/clock_fault_verdict.txt
	cat $(CHECK_DIR)/logs/clock_fault_verdict.txt
	grep -qE '^FAIL  clock: no tree on clk' $(CHECK_DIR)/logs/clock_fault_verdict.txt

check-cells: $(CELLS_DEF)
	@mkdir -p $(CHECK_DIR)/logs
	@$(call open_check,cell_report,cell_report,LAYOUT_DEF=$(CELLS_DEF))

# Every RVT and LVT logic cell of a copy of the layout becomes SLVT.
CELLS_FAULT := $(CHECK_DIR)/cells_fault.def

check-cells-fault: $(CELLS_DEF)
	@mkdir -p $(CHECK_DIR)/logs
	sed -E '/^COMPONENTS/,/^END COMPONENTS/s/^( *- [^ ]+ [A-Za-z0-9]+_ASAP7_75t_)(L|R) /\1SL /' $< > $(CELLS_FAULT)
	! cmp -s $< $(CELLS_FAULT)
	! ( $(call open_check,cell_report,cell_report_fault,LAYOUT_DEF=$(abspath $(CELLS_FAULT))) ) \
	  > $(CHECK_DIR)/logs/cells_fault_verdict.txt
	cat $(CHECK_DIR)/logs/cells_fault_verdict.txt
	grep -qE '^FAIL  cells: SLVT [0-9.]+% of logic cells, over 32%' $(CHECK_DIR)/logs/cells_fault_verdict.txt
