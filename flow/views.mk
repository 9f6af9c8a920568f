# ============================================================================
# views.mk  Hand-off views of a routed layout variant
# ============================================================================
VIEWS_RESULTS ?= $(CURDIR)/build/flow/results/asap7/gelada_rru/$(FLOW_VARIANT)
VIEWS_DIR     ?= $(CURDIR)/build/views/$(FLOW_VARIANT)
VIEWS_WORK    ?= $(CURDIR)/build/views/work
VIEWS_OUTPUT  ?= m_res_tvalid

VIEWS_CORNERS := ss tt ff
VIEWS_FILES   := gelada_rru.gds gelada_rru.lef gelada_rru.v gelada_rru_func.sdc gelada_rru_shift.sdc \
                 gelada_rru_func_1450.sdc gelada_rru_shift_1450.sdc \
                 $(foreach corner,$(VIEWS_CORNERS),gelada_rru_$(corner).lib gelada_rru_$(corner).spef)

# The timing models are written from the functional mode without the port
# drivers. With them, the model counts the clock port's driver into every
# arc, and the top adds its own driver again.
VIEWS_SDC = $(abspath $(VIEWS_WORK))/$(FLOW_VARIANT)/gelada_rru_func_undriven.sdc

# Session: corner, model or mode name, constraints
views_session = VIEWS_RESULTS=$(abspath $(VIEWS_RESULTS)) VIEWS_DIR=$(abspath $(VIEWS_DIR)) \
  VIEWS_CORNER=$(1) VIEWS_MODE=$(2) VIEWS_SDC=$(abspath $(3)) VIEWS_OUTPUT=$(VIEWS_OUTPUT) \
  $(FLOW) WORK_HOME=$(abspath $(VIEWS_WORK)) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl \
  RUN_LOG_NAME_STEM=views_$(2)_$(1)

# Checks of a views folder
views_check = python3 scripts/views_check.py --views $(1) --def $(VIEWS_RESULTS)/6_final.def \
  --output $(VIEWS_OUTPUT) $(addprefix --file ,$(VIEWS_FILES))

# Port timing of the models against the routed block
VIEWS_MODEL_WORK       = $(abspath $(VIEWS_WORK))/$(FLOW_VARIANT)/model_check
VIEWS_MODEL_EXCEPTIONS := scripts/views_model_exceptions.txt

# Session: corner, side (flat or model), figures folder, models folder
views_model_session = VIEWS_RESULTS=$(abspath $(VIEWS_RESULTS)) VIEWS_DIR=$(abspath $(VIEWS_DIR)) \
  VIEWS_CORNER=$(1) VIEWS_SIDE=$(2) VIEWS_SDC=$(VIEWS_SDC) VIEWS_FIGURES=$(3)/$(2)_$(1).txt \
  VIEWS_MODEL=$(abspath $(4))/gelada_rru_$(1).lib VIEWS_WRAPPER=$(3)/wrapper_$(1).v \
  VIEWS_FLAT=$(VIEWS_MODEL_WORK)/flat_$(1).txt \
  $(FLOW) WORK_HOME=$(abspath $(VIEWS_WORK)) run RUN_SCRIPT=$(CURDIR)/flow/views_model.tcl \
  RUN_LOG_NAME_STEM=views_model_$(2)_$(1)

# Wrapper netlist and timing of each model, in the figures folder
views_model_wrappers = for corner in $(VIEWS_CORNERS); do \
    python3 scripts/views_model.py wrapper --model $(2)/gelada_rru_$$corner.lib --output $(1)/wrapper_$$corner.v || exit 1; \
    $(call views_model_session,$$corner,model,$(1),$(2)) > /dev/null \
      || { echo "FAIL  views model: the model session at $$corner ended with an error"; exit 1; }; \
  done

views_model_compare = python3 scripts/views_model.py compare --layout $(FLOW_VARIANT) \
  --def $(VIEWS_RESULTS)/6_final.def --flat $(VIEWS_MODEL_WORK) --model $(1) \
  --exceptions $(VIEWS_MODEL_EXCEPTIONS) --summary $(1)/summary.txt

.PHONY: views views-respin views-check views-check-faults views-pins views-model-check views-model-check-faults \
  views-grade-check views-grade-check-faults

# ---------------------------------------------------------------- views
views:
	@for file in 6_final.odb 6_final.def 6_final.v 6_final.gds; do \
	  test -s $(VIEWS_RESULTS)/$$file || { echo "FAIL  views: $(VIEWS_RESULTS)/$$file is missing"; exit 1; }; \
	done
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR) $(dir $(VIEWS_SDC))
	{ echo "set sdc_mode func"; grep -v '^set_driving_cell' constraints/gelada_rru.sdc; } > $(VIEWS_SDC)
	! grep -n 'set_driving_cell' $(VIEWS_SDC)
	$(call views_session,ss,model,$(VIEWS_SDC))
	$(call views_session,tt,model,$(VIEWS_SDC))
	$(call views_session,ff,model,$(VIEWS_SDC))
	$(call views_session,ss,func,constraints/gelada_rru_func.sdc)
	$(call views_session,ss,shift,constraints/gelada_rru_shift.sdc)
	$(call views_session,ss,func_1450,constraints/gelada_rru_func_1450.sdc)
	$(call views_session,ss,shift_1450,constraints/gelada_rru_shift_1450.sdc)
	cp $(VIEWS_RESULTS)/6_final.gds $(VIEWS_DIR)/gelada_rru.gds
	cp $(VIEWS_RESULTS)/6_final.v $(VIEWS_DIR)/gelada_rru.v
	$(call views_check,$(VIEWS_DIR))
	$(MAKE) --no-print-directory views-model-check
	$(MAKE) --no-print-directory views-grade-check

# Each respin revision from its own layout, into build/views/REVISION
views-respin:
	@for variant in $(RESPIN_VARIANTS); do \
	  $(MAKE) --no-print-directory views FLOW_VARIANT=$$variant || exit 1; \
	done

views-check:
	$(call views_check,$(VIEWS_DIR))

# The flat sessions time the routed block with the views' parasitics, the
# model sessions each model in a wrapper, all under VIEWS_SDC. The flat
# session takes the slew at which the model writer holds the other inputs
# from the corner's model.
views-model-check:
	@test -s $(VIEWS_SDC) || { echo "FAIL  views model: $(VIEWS_SDC) is missing, run make views"; exit 1; }
	rm -rf $(VIEWS_MODEL_WORK)
	mkdir -p $(VIEWS_MODEL_WORK)
	for corner in $(VIEWS_CORNERS); do \
	  slew=$$(python3 scripts/views_model.py slew --model $(VIEWS_DIR)/gelada_rru_$$corner.lib) || exit 1; \
	  VIEWS_SIDE_SLEW=$$slew $(call views_model_session,$$corner,flat,$(VIEWS_MODEL_WORK),$(VIEWS_DIR)) > /dev/null \
	    || { echo "FAIL  views model: the flat session at $$corner ended with an error"; exit 1; }; \
	done
	$(call views_model_wrappers,$(VIEWS_MODEL_WORK),$(VIEWS_DIR))
	$(call views_model_compare,$(VIEWS_MODEL_WORK))

# One set of models serves both speed grades. The models are written again
# under the 1.45 GHz grade's constraints and must equal the committed ones
# arc for arc, so that no arc depends on the core clock's period.
VIEWS_GRADE_WORK = $(abspath $(VIEWS_WORK))/$(FLOW_VARIANT)/grade_1450
VIEWS_GRADE_SDC  = $(VIEWS_GRADE_WORK)/gelada_rru_func_1450_undriven.sdc

views-grade-check:
	@test -s $(VIEWS_DIR)/gelada_rru_ss.lib || { echo "FAIL  views grade: $(VIEWS_DIR)/gelada_rru_ss.lib is missing, run make views"; exit 1; }
	rm -rf $(VIEWS_GRADE_WORK)
	mkdir -p $(VIEWS_GRADE_WORK)
	{ echo "set sdc_mode func"; echo "set speed_grade 1450"; grep -v '^set_driving_cell' constraints/gelada_rru.sdc; } > $(VIEWS_GRADE_SDC)
	for corner in $(VIEWS_CORNERS); do \
	  cp $(VIEWS_DIR)/gelada_rru_$$corner.spef $(VIEWS_GRADE_WORK)/ || exit 1; \
	  VIEWS_RESULTS=$(abspath $(VIEWS_RESULTS)) VIEWS_DIR=$(VIEWS_GRADE_WORK) VIEWS_CORNER=$$corner VIEWS_MODE=model_1450 \
	    VIEWS_SDC=$(VIEWS_GRADE_SDC) VIEWS_OUTPUT=$(VIEWS_OUTPUT) \
	    $(FLOW) WORK_HOME=$(abspath $(VIEWS_WORK)) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl \
	    RUN_LOG_NAME_STEM=views_model_1450_$$corner > /dev/null \
	    || { echo "FAIL  views grade: the model session at $$corner ended with an error"; exit 1; }; \
	done
	python3 scripts/views_model.py same --first $(VIEWS_DIR) --second $(VIEWS_GRADE_WORK) $(addprefix --corner ,$(VIEWS_CORNERS))

# The grade check must fail on a model with one arc shifted by 3 ps.
views-grade-check-faults:
	@test -s $(VIEWS_GRADE_WORK)/gelada_rru_ss.lib || { echo "FAIL  views grade: run make views-grade-check first"; exit 1; }
	rm -rf $(VIEWS_GRADE_WORK)/fault
	mkdir -p $(VIEWS_GRADE_WORK)/fault
	for corner in tt ff; do cp $(VIEWS_GRADE_WORK)/gelada_rru_$$corner.lib $(VIEWS_GRADE_WORK)/fault/; done
	python3 scripts/views_model_fault.py --model $(VIEWS_GRADE_WORK)/gelada_rru_ss.lib \
	  --output $(VIEWS_GRADE_WORK)/fault/gelada_rru_ss.lib \
	  --pin 's_req_tdata[34]' --timing-type hold_rising --table rise_constraint --shift 3
	! python3 scripts/views_model.py same --first $(VIEWS_DIR) --second $(VIEWS_GRADE_WORK)/fault \
	  $(addprefix --corner ,$(VIEWS_CORNERS)) > $(VIEWS_GRADE_WORK)/fault.log 2>&1
	grep "^FAIL  views grade: ss" $(VIEWS_GRADE_WORK)/fault.log

# ---------------------------------------------------------------- faults
# The checks must fail on a views folder with the SS and FF models swapped,
# with a port renamed in the TT model, and with the FF parasitics missing.
VIEWS_FAULTS = $(abspath $(VIEWS_WORK))/$(FLOW_VARIANT)/faults

views-check-faults:
	rm -rf $(VIEWS_FAULTS)
	for fault in swapped port missing; do \
	  mkdir -p $(VIEWS_FAULTS)/$$fault; \
	  for file in $(VIEWS_FILES); do ln -s $(abspath $(VIEWS_DIR))/$$file $(VIEWS_FAULTS)/$$fault/$$file; done; \
	done
	ln -sf $(abspath $(VIEWS_DIR))/gelada_rru_ff.lib $(VIEWS_FAULTS)/swapped/gelada_rru_ss.lib
	ln -sf $(abspath $(VIEWS_DIR))/gelada_rru_ss.lib $(VIEWS_FAULTS)/swapped/gelada_rru_ff.lib
	rm $(VIEWS_FAULTS)/port/gelada_rru_tt.lib
	sed 's/pin("s_req_tvalid")/pin("s_req_tvalid_renamed")/' $(VIEWS_DIR)/gelada_rru_tt.lib > $(VIEWS_FAULTS)/port/gelada_rru_tt.lib
	rm $(VIEWS_FAULTS)/missing/gelada_rru_ff.spef
	! $(call views_check,$(VIEWS_FAULTS)/swapped) > $(VIEWS_FAULTS)/swapped.log 2>&1
	grep "^FAIL  views: clock-to-output at SS, TT and FF" $(VIEWS_FAULTS)/swapped.log
	! $(call views_check,$(VIEWS_FAULTS)/port) > $(VIEWS_FAULTS)/port.log 2>&1
	grep "^FAIL  views: gelada_rru_tt.lib: missing s_req_tvalid; extra s_req_tvalid_renamed" $(VIEWS_FAULTS)/port.log
	! $(call views_check,$(VIEWS_FAULTS)/missing) > $(VIEWS_FAULTS)/missing.log 2>&1
	grep "^FAIL  views: missing or empty: gelada_rru_ff.spef" $(VIEWS_FAULTS)/missing.log

# The model check must fail on the SS model with the hold of
# s_req_tdata[34] raised by 3 ps, on the TT model with a port renamed, on
# the SS model with the setup of rst_n lowered by 3 ps, which its listed
# cause does not explain, on the SS model with the setup of m_exc_tready
# lowered by 1 ps, and on flat figures without the side slew. The setup
# of m_exc_tready so lowered is within the bar of the block timed with
# the other inputs ideal. All are timed against the flat figures of
# views-model-check.
VIEWS_MODEL_FAULTS = $(abspath $(VIEWS_WORK))/$(FLOW_VARIANT)/model_faults

views-model-check-faults:
	@test -s $(VIEWS_MODEL_WORK)/flat_ff.txt || { echo "FAIL  views model: no flat timing in $(VIEWS_MODEL_WORK), run make views-model-check"; exit 1; }
	rm -rf $(VIEWS_MODEL_FAULTS)
	for fault in arc port cause side; do \
	  mkdir -p $(VIEWS_MODEL_FAULTS)/$$fault/models; \
	  for corner in $(VIEWS_CORNERS); do \
	    ln -s $(abspath $(VIEWS_DIR))/gelada_rru_$$corner.lib $(VIEWS_MODEL_FAULTS)/$$fault/models/; \
	  done; \
	done
	rm $(VIEWS_MODEL_FAULTS)/arc/models/gelada_rru_ss.lib $(VIEWS_MODEL_FAULTS)/port/models/gelada_rru_tt.lib \
	  $(VIEWS_MODEL_FAULTS)/cause/models/gelada_rru_ss.lib $(VIEWS_MODEL_FAULTS)/side/models/gelada_rru_ss.lib
	python3 scripts/views_model_fault.py --model $(VIEWS_DIR)/gelada_rru_ss.lib \
	  --output $(VIEWS_MODEL_FAULTS)/arc/models/gelada_rru_ss.lib \
	  --pin 's_req_tdata[34]' --timing-type hold_rising --table rise_constraint --shift 3
	sed 's/pin("s_req_tvalid")/pin("s_req_tvalid_renamed")/' $(VIEWS_DIR)/gelada_rru_tt.lib \
	  > $(VIEWS_MODEL_FAULTS)/port/models/gelada_rru_tt.lib
	python3 scripts/views_model_fault.py --model $(VIEWS_DIR)/gelada_rru_ss.lib \
	  --output $(VIEWS_MODEL_FAULTS)/cause/models/gelada_rru_ss.lib \
	  --pin rst_n --timing-type setup_rising --table rise_constraint --shift -3
	python3 scripts/views_model_fault.py --model $(VIEWS_DIR)/gelada_rru_ss.lib \
	  --output $(VIEWS_MODEL_FAULTS)/side/models/gelada_rru_ss.lib \
	  --pin m_exc_tready --timing-type setup_rising --table rise_constraint --shift -1
	$(call views_model_wrappers,$(VIEWS_MODEL_FAULTS)/arc,$(VIEWS_MODEL_FAULTS)/arc/models)
	$(call views_model_wrappers,$(VIEWS_MODEL_FAULTS)/port,$(VIEWS_MODEL_FAULTS)/port/models)
	! $(call views_model_compare,$(VIEWS_MODEL_FAULTS)/arc) > $(VIEWS_MODEL_FAULTS)/arc.log 2>&1
	grep "^FAIL  views model: ss hold s_req_tdata\[34\] rise: model" $(VIEWS_MODEL_FAULTS)/arc.log
	! $(call views_model_compare,$(VIEWS_MODEL_FAULTS)/port) > $(VIEWS_MODEL_FAULTS)/port.log 2>&1
	grep "^FAIL  views model: tt s_req_tvalid: not found in the model timing" $(VIEWS_MODEL_FAULTS)/port.log
	$(call views_model_wrappers,$(VIEWS_MODEL_FAULTS)/cause,$(VIEWS_MODEL_FAULTS)/cause/models)
	! $(call views_model_compare,$(VIEWS_MODEL_FAULTS)/cause) > $(VIEWS_MODEL_FAULTS)/cause.log 2>&1
	grep "^FAIL  views model: ss setup rst_n rise: model .* after the clock-latency of" $(VIEWS_MODEL_FAULTS)/cause.log
	$(call views_model_wrappers,$(VIEWS_MODEL_FAULTS)/side,$(VIEWS_MODEL_FAULTS)/side/models)
	! $(call views_model_compare,$(VIEWS_MODEL_FAULTS)/side) > $(VIEWS_MODEL_FAULTS)/side.log 2>&1
	grep "^FAIL  views model: ss setup m_exc_tready rise: model" $(VIEWS_MODEL_FAULTS)/side.log
	mkdir -p $(VIEWS_MODEL_FAULTS)/unsided
	for corner in $(VIEWS_CORNERS); do \
	  grep -v '^side_slew' $(VIEWS_MODEL_WORK)/flat_$$corner.txt > $(VIEWS_MODEL_FAULTS)/unsided/flat_$$corner.txt || exit 1; \
	done
	! python3 scripts/views_model.py compare --layout $(FLOW_VARIANT) --def $(VIEWS_RESULTS)/6_final.def \
	  --flat $(VIEWS_MODEL_FAULTS)/unsided --model $(VIEWS_MODEL_WORK) --exceptions $(VIEWS_MODEL_EXCEPTIONS) \
	  > $(VIEWS_MODEL_FAULTS)/unsided.log 2>&1
	grep "^FAIL  views model: ss m_exc_tready: flat_ss.txt: no side_slew_derated_required_max_rise of m_exc_tready" \
	  $(VIEWS_MODEL_FAULTS)/unsided.log

# ---------------------------------------------------------------- document
# Pin and supply tables
views-pins:
	python3 scripts/views_pins.py --def $(VIEWS_RESULTS)/6_final.def --doc doc/integration.rst
