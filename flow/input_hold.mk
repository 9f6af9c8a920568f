# ============================================================================
# input_hold.mk  Hold at the input ports of a routed layout
# ============================================================================
INPUT_HOLD_RESULTS ?= $(CURDIR)/build/flow/results/asap7/gelada_rru/$(FLOW_VARIANT)
INPUT_HOLD_SPEF    ?= $(INPUT_HOLD_RESULTS)/6_final.spef
INPUT_HOLD_DIR     ?= $(CURDIR)/build/input_hold/$(FLOW_VARIANT)

# Session: corner, mode, drivers (1 or 0)
input_hold_session = INPUT_HOLD_RESULTS=$(abspath $(INPUT_HOLD_RESULTS)) INPUT_HOLD_SPEF=$(abspath $(INPUT_HOLD_SPEF)) \
  INPUT_HOLD_CORNER=$(1) INPUT_HOLD_MODE=$(2) INPUT_HOLD_DRIVERS=$(3) \
  INPUT_HOLD_TABLE=$(abspath $(INPUT_HOLD_DIR))/$(2)_$(1)_$(3).tsv \
  $(FLOW) WORK_HOME=$(abspath $(INPUT_HOLD_DIR))/work run RUN_SCRIPT=$(CURDIR)/flow/input_hold.tcl \
  RUN_LOG_NAME_STEM=input_hold_$(2)_$(1)_$(3)

.PHONY: input-hold check-input-hold check-input-hold-faults

INPUT_HOLD_TABLES := $(foreach mode,func shift,$(foreach corner,ss tt ff,$(foreach drivers,1 0,\
  $(INPUT_HOLD_DIR)/$(mode)_$(corner)_$(drivers).tsv)))

input-hold: $(INPUT_HOLD_TABLES)

$(INPUT_HOLD_DIR)/%.tsv: flow/input_hold.tcl constraints/gelada_rru.sdc $(INPUT_HOLD_RESULTS)/6_final.odb
	mkdir -p $(dir $@)
	$(call input_hold_session,$(word 2,$(subst _, ,$*)),$(word 1,$(subst _, ,$*)),$(word 3,$(subst _, ,$*)))

# Ports that a mode may leave untimed, and the clocks that scan_en must be
# timed into in the shift mode
INPUT_HOLD_HELD   := func:test_mode func:scan_en shift:test_mode
INPUT_HOLD_UNREAD := paddr[0] paddr[1] $(foreach bit,185 186 187 188 189 190 191,s_req_tdata[$(bit)])
INPUT_HOLD_REACH  := shift:scan_en:clk shift:scan_en:pclk
INPUT_HOLD_RULES   = $(foreach port,$(INPUT_HOLD_HELD),--held '$(port)') \
  $(foreach port,$(INPUT_HOLD_UNREAD),--unread '$(port)') $(foreach port,$(INPUT_HOLD_REACH),--reach '$(port)')

# The check fails on any port short of hold, in any mode, corner or drive,
# and on any port that a mode leaves untimed without holding it.
check-input-hold: input-hold
	python3 scripts/input_hold.py --tables $(INPUT_HOLD_DIR) --summary $(INPUT_HOLD_DIR)/summary.txt $(INPUT_HOLD_RULES)

# It must fail on a table with one port made short of hold, on a missing
# table, on scan_en untimed in the shift mode, and on scan_en timed into clk
# alone there.
INPUT_HOLD_FAULTS = $(abspath $(INPUT_HOLD_DIR))/faults
INPUT_HOLD_SHIFT  = $(filter $(INPUT_HOLD_DIR)/shift_%,$(INPUT_HOLD_TABLES))

check-input-hold-faults: input-hold
	rm -rf $(INPUT_HOLD_FAULTS)
	for fault in short missing untimed core; do \
	  mkdir -p $(INPUT_HOLD_FAULTS)/$$fault && cp $(INPUT_HOLD_TABLES) $(INPUT_HOLD_FAULTS)/$$fault/ || exit 1; \
	done
	awk -F'\t' 'BEGIN { OFS = "\t" } $$5 == "m_res_tready" { $$8 = "-0.50" } { print }' \
	  $(INPUT_HOLD_DIR)/func_tt_0.tsv > $(INPUT_HOLD_FAULTS)/short/func_tt_0.tsv
	rm $(INPUT_HOLD_FAULTS)/missing/shift_ff_1.tsv
	for table in $(notdir $(INPUT_HOLD_SHIFT)); do \
	  awk -F'\t' 'BEGIN { OFS = "\t" } $$5 == "scan_en" { if (!seen++) { for (i = 6; i <= NF; i++) $$i = "-"; print } next } { print }' \
	    $(INPUT_HOLD_DIR)/$$table > $(INPUT_HOLD_FAULTS)/untimed/$$table || exit 1; \
	  awk -F'\t' 'BEGIN { OFS = "\t" } !($$5 == "scan_en" && $$6 == "pclk") { print }' \
	    $(INPUT_HOLD_DIR)/$$table > $(INPUT_HOLD_FAULTS)/core/$$table || exit 1; \
	done
	! python3 scripts/input_hold.py --tables $(INPUT_HOLD_FAULTS)/short $(INPUT_HOLD_RULES) > $(INPUT_HOLD_FAULTS)/short.log 2>&1
	grep "^FAIL  input hold: m_res_tready at TT in func, without driver: -0.50 ps" $(INPUT_HOLD_FAULTS)/short.log
	! python3 scripts/input_hold.py --tables $(INPUT_HOLD_FAULTS)/missing $(INPUT_HOLD_RULES) > $(INPUT_HOLD_FAULTS)/missing.log 2>&1
	grep "^FAIL  input hold: missing or empty: .*shift_ff_1.tsv" $(INPUT_HOLD_FAULTS)/missing.log
	! python3 scripts/input_hold.py --tables $(INPUT_HOLD_FAULTS)/untimed $(INPUT_HOLD_RULES) > $(INPUT_HOLD_FAULTS)/untimed.log 2>&1
	grep "^FAIL  input hold: shift: untimed, though neither held nor unread: scan_en$$" $(INPUT_HOLD_FAULTS)/untimed.log
	! python3 scripts/input_hold.py --tables $(INPUT_HOLD_FAULTS)/core $(INPUT_HOLD_RULES) > $(INPUT_HOLD_FAULTS)/core.log 2>&1
	grep "^FAIL  input hold: scan_en is not timed into pclk in shift_ff_0" $(INPUT_HOLD_FAULTS)/core.log

# ---------------------------------------------------------------- scan_en
# Setup and hold from scan_en into each clock at SS, TT and FF, for one mode
# and grade. SCAN_PATHS_SIGNOFF names a sign-off run's --out folder, whose
# parasitics are then read in place of the flow's.
SCAN_PATHS_SIGNOFF ?=
SCAN_PATHS_MODE    ?= shift
SCAN_PATHS_GRADE   ?= 1350
SCAN_PATHS_DIR     ?= $(CURDIR)/build/scan_enable_paths/$(FLOW_VARIANT)
SCAN_PATHS_NAME     = $(SCAN_PATHS_MODE)_$(SCAN_PATHS_GRADE)

scan_paths_spef = $(if $(SCAN_PATHS_SIGNOFF),$(abspath $(SCAN_PATHS_SIGNOFF))/parasitics/$(1).spef,$(abspath $(INPUT_HOLD_SPEF)))

.PHONY: scan-enable-paths

scan-enable-paths:
	mkdir -p $(SCAN_PATHS_DIR)
	for corner in SS TT FF; do \
	  lower=$$(echo $$corner | tr A-Z a-z); \
	  SCAN_PATHS_RESULTS=$(abspath $(INPUT_HOLD_RESULTS)) SCAN_PATHS_CORNER=$$lower \
	  SCAN_PATHS_MODE=$(SCAN_PATHS_MODE) SCAN_PATHS_GRADE=$(SCAN_PATHS_GRADE) \
	  SCAN_PATHS_SPEF=$(call scan_paths_spef,$$corner) \
	  SCAN_PATHS_TABLE=$(abspath $(SCAN_PATHS_DIR))/$(SCAN_PATHS_NAME)_$$lower.tsv \
	  $(FLOW) WORK_HOME=$(abspath $(SCAN_PATHS_DIR))/work run RUN_SCRIPT=$(CURDIR)/scripts/scan_enable_paths.tcl \
	    RUN_LOG_NAME_STEM=scan_enable_paths_$(SCAN_PATHS_NAME)_$$lower > /dev/null || exit 1; \
	  tail -n +2 $(SCAN_PATHS_DIR)/$(SCAN_PATHS_NAME)_$$lower.tsv || exit 1; \
	done
