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

# The check fails on any port short of hold, in any mode, corner or drive.
check-input-hold: input-hold
	python3 scripts/input_hold.py --tables $(INPUT_HOLD_DIR) --summary $(INPUT_HOLD_DIR)/summary.txt

# It must fail on a table with one port made short of hold, and on a
# missing table.
INPUT_HOLD_FAULTS = $(abspath $(INPUT_HOLD_DIR))/faults

check-input-hold-faults: input-hold
	rm -rf $(INPUT_HOLD_FAULTS)
	mkdir -p $(INPUT_HOLD_FAULTS)/short $(INPUT_HOLD_FAULTS)/missing
	cp $(INPUT_HOLD_TABLES) $(INPUT_HOLD_FAULTS)/short/
	cp $(INPUT_HOLD_TABLES) $(INPUT_HOLD_FAULTS)/missing/
	awk -F'\t' 'BEGIN { OFS = "\t" } $$5 == "m_res_tready" { $$7 = "-0.50" } { print }' \
	  $(INPUT_HOLD_DIR)/func_tt_0.tsv > $(INPUT_HOLD_FAULTS)/short/func_tt_0.tsv
	rm $(INPUT_HOLD_FAULTS)/missing/shift_ff_1.tsv
	! python3 scripts/input_hold.py --tables $(INPUT_HOLD_FAULTS)/short > $(INPUT_HOLD_FAULTS)/short.log 2>&1
	grep "^FAIL  input hold: m_res_tready at TT in func, without driver: -0.50 ps" $(INPUT_HOLD_FAULTS)/short.log
	! python3 scripts/input_hold.py --tables $(INPUT_HOLD_FAULTS)/missing > $(INPUT_HOLD_FAULTS)/missing.log 2>&1
	grep "^FAIL  input hold: missing or empty: .*shift_ff_1.tsv" $(INPUT_HOLD_FAULTS)/missing.log
