# ============================================================================
# Makefile  Layout of gelada_rru
# ============================================================================
TOOLS_MK ?= tools/tools.mk
include $(TOOLS_MK)

OPENROAD     ?= openroad
NETLIST      ?= $(SYNTH_NETLIST)
SDC          ?= $(SYNTH_SDC)
FLOW_VARIANT ?= base
STAGE        ?= 3_place

WORK    := $(CURDIR)/build/flow
RESULTS := $(WORK)/results/asap7/gelada_rru/$(FLOW_VARIANT)

# Synthesis leaves DFFHQx4 out because it has no scan twin. The platform
# overwrites this list, so it goes on the flow's command line.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

FLOW_ARGS = --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(WORK) \
  FLOW_VARIANT=$(FLOW_VARIANT) \
  NUM_CORES=4 \
  NETLIST=$(abspath $(NETLIST)) \
  SDC=$(abspath $(SDC)) \
  DONT_USE_CELLS="$(DONT_USE)"
FLOW = $(MAKE) $(FLOW_ARGS) OPENROAD_EXE=$(OPENROAD_EXE)
OPEN_FLOW = $(MAKE) $(FLOW_ARGS) OPENROAD_EXE=$(or $(shell command -v $(OPENROAD)),$(error $(OPENROAD) is not installed))

.PHONY: synth floorplan place cts route finish gds own-checks eco layout routed-layout signoff check-floorplan check-floorplan-faults picture timing \
  signoff-runs grade-design grade-designs respin-layout respin-stages respin-build own-checks-layout own-checks-respin

# ---------------------------------------------------------------- stages
# Each stage starts from the database that the previous one saved.
synth: $(NETLIST) $(SDC)
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(SDC) $(RESULTS)/1_2_yosys.sdc
	$(FLOW) do-1_synth

floorplan:
	$(FLOW) do-floorplan

place:
	$(FLOW) do-place
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/place_repair.tcl RUN_LOG_NAME_STEM=3_6_place_repair_timing
	cp $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb

cts:
	$(FLOW) do-cts

route:
	$(FLOW) do-route

# The final report writes the DEF that sign-off reads, and the GDS is
# merged from it.
finish:
	$(FLOW) do-finish

gds: finish
	$(FLOW) do-gds

# Timing repair on the routed layout, in place: the final report and the
# GDS are written again from it. ECO_SPEF_DIR may name a folder of
# parasitics, one CORNER.spef for each corner, to repair against.
ECO_SPEF_DIR ?=

eco:
	cp $(RESULTS)/6_final.odb $(RESULTS)/6_eco_input.odb
	ECO_SPEF_DIR=$(ECO_SPEF_DIR) $(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_eco
	$(FLOW) do-6_report do-gds

# The ECO writes the final report and the GDS again, so the layout merges
# the GDS once, after it.
layout:
	$(MAKE) floorplan
	$(MAKE) place
	$(MAKE) routed-layout

routed-layout:
	$(MAKE) cts
	$(MAKE) route
	$(MAKE) finish
	$(MAKE) eco

# ---------------------------------------------------------------- respin
# The respin starts from the base's final layout and changes wiring only.
# respin1 carries the grant limit alone, respin both changes.
RESPIN_VARIANTS := respin1 respin
RESPIN_VARIANT  ?= respin
RESPIN_GATES_respin1 := eco/grant_limit.v
RESPIN_GATES_respin  := eco/grant_limit.v eco/blackhole.v
BASE_RESULTS := $(WORK)/results/asap7/gelada_rru/base

respin-layout:
	$(MAKE) respin-stages FLOW_VARIANT=$(RESPIN_VARIANT)

respin-stages:
	rm -rf $(RESULTS) $(WORK)/logs/asap7/gelada_rru/$(FLOW_VARIANT) $(WORK)/reports/asap7/gelada_rru/$(FLOW_VARIANT)
	mkdir -p $(RESULTS)
	cp $(BASE_RESULTS)/6_final.odb $(BASE_RESULTS)/6_final.sdc $(RESULTS)/
	RESPIN_PATCHES="$(abspath $(RESPIN_GATES_$(FLOW_VARIANT)))" \
	  $(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/respin_eco.tcl RUN_LOG_NAME_STEM=6_respin
	$(FLOW) do-6_report do-gds

# The whole sign-off from a clean checkout: synthesis and layout of the base,
# each respin revision's tree, synthesis and metal change, the sign-off
# command on the base and both revisions at both speed grades, the project's own checks on every
# layout with each revision's layer XOR and spare-cell map, and the hand-off
# views of all three with their timing models checked against the layout.
FINAL_DEF := $(RESULTS)/6_final.def
RESPIN_TREE_DIR := build/respin/$(RESPIN_VARIANT)/tree

# make signoff is the release sign-off. A tree with changes that are not yet
# recorded runs it with SIGNOFF_FLAGS= or SIGNOFF_FLAGS=--record.
SIGNOFF_FLAGS ?= --release

# The sign-off command runs in a target of its own. Make runs every recipe
# line that calls make even under -n, so a dry run of signoff would start it.
signoff:
	$(MAKE) synth
	$(MAKE) layout
	for variant in $(RESPIN_VARIANTS); do \
	  $(MAKE) respin-build RESPIN_VARIANT=$$variant || exit 1; \
	done
	status=0; \
	  $(MAKE) signoff-runs || status=1; \
	  $(MAKE) own-checks || status=1; \
	  for variant in $(RESPIN_VARIANTS); do \
	    $(MAKE) own-checks-respin RESPIN_VARIANT=$$variant || status=1; \
	  done; \
	  $(MAKE) views || status=1; \
	  $(MAKE) views-respin || status=1; \
	  exit $$status

# Every layout signs off at both speed grades, two runs at a time. Each
# run's lines go to a log of its own and are printed when it ends. Two runs
# on all 15 cores each left 1.3 GB of the machine's 47 GB free when their
# timing sessions met, so each run takes seven cores and the second of a
# pair starts two minutes after the first.
SIGNOFF_JOBS      ?= 7
SIGNOFF_STAGGER_S ?= 120
SIGNOFF_LOGS := build/signoff-logs
SPEED_GRADE_PERIOD_NS := 0.689
SIGNOFF_CONFIGS := gelada_rru gelada_rru_1450 \
  $(foreach variant,$(RESPIN_VARIANTS),gelada_rru_$(variant) gelada_rru_$(variant)_1450)

signoff-runs: grade-designs
	@mkdir -p $(SIGNOFF_LOGS)
	@status=0; set -- $(SIGNOFF_CONFIGS); \
	  while [ $$# -gt 0 ]; do \
	    pids=""; \
	    for name in $$1 $${2:-}; do \
	      [ -z "$$pids" ] || sleep $(SIGNOFF_STAGGER_S); \
	      echo "signoff run -j $(SIGNOFF_JOBS) signoff/$$name.toml $(SIGNOFF_FLAGS)"; \
	      signoff run -j $(SIGNOFF_JOBS) signoff/$$name.toml $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/$$name.log 2>&1 & \
	      pids="$$pids $$!:$$name"; \
	    done; \
	    for entry in $$pids; do \
	      wait $${entry%%:*} || status=1; \
	      cat $(SIGNOFF_LOGS)/$${entry#*:}.log; \
	    done; \
	    shift; [ $$# -gt 0 ] && shift; \
	  done; \
	  exit $$status

# The design descriptions of the 1.45 GHz grade differ from the base's and
# the revisions' in the core clock's period alone.
grade-design:
	python3 scripts/speed_grade.py design.json build/grade_1450/design.json --period-ns $(SPEED_GRADE_PERIOD_NS)

grade-designs: grade-design
	for variant in $(RESPIN_VARIANTS); do \
	  test -s build/respin/$$variant/design.json || { echo "FAIL  grade designs: build/respin/$$variant/design.json is missing"; exit 1; }; \
	  python3 scripts/speed_grade.py build/respin/$$variant/design.json build/respin/$$variant/design_1450.json \
	    --period-ns $(SPEED_GRADE_PERIOD_NS) || exit 1; \
	done

respin-build:
	$(MAKE) respin-tree respin-design respin-synth
	$(MAKE) respin-layout

own-checks:
	$(MAKE) check-floorplan STAGE=3_place
	$(MAKE) check-reset-rtl
	$(MAKE) own-checks-layout

own-checks-layout:
	$(MAKE) check-cells CELLS_DEF=$(FINAL_DEF)
	$(MAKE) check-clock CLOCK_DEF=$(FINAL_DEF) CLOCK_SPEF=$(RESULTS)/6_final.spef
	$(MAKE) check-scan SCAN_DEF=$(FINAL_DEF)
	$(MAKE) check-reset-netlist RESET_NETLIST=$(RESULTS)/6_final.v
	$(MAKE) -j4 check-input-hold

# A respin keeps the base's placement, so its floorplan is not checked
# again. Its RTL and layout get the other checks, then the layer XOR against
# the base, the spare-cell map, the grant bench with the proofs of the spare
# gates, and the equivalence of the routed netlist with the patched RTL.
# Each revision writes into folders of its own name.
own-checks-respin:
	status=0; \
	  $(MAKE) check-reset-rtl RESET_RTL="$(addprefix $(RESPIN_TREE_DIR)/,$(RTL_FILES))" \
	    CHECK_DIR=build/checks/$(RESPIN_VARIANT) || status=1; \
	  $(MAKE) own-checks-layout FLOW_VARIANT=$(RESPIN_VARIANT) CHECK_DIR=build/checks/$(RESPIN_VARIANT) || status=1; \
	  $(MAKE) layer-xor || status=1; \
	  $(MAKE) spare-map || status=1; \
	  $(MAKE) respin || status=1; \
	  $(MAKE) respin-equivalence || status=1; \
	  exit $$status

# ---------------------------------------------------------------- checks
# The router's database is read back as DEF by the open tools.
$(RESULTS)/%.odb.def: $(RESULTS)/%.odb
	$(FLOW) $*.odb.def

check-floorplan: $(RESULTS)/$(STAGE).odb.def
	LAYOUT_DEF=$< $(OPEN_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan_$(STAGE)

# The check must fail on the same layout with the third trie macro of pipe 0
# flipped, and on a layout that is missing.
FLIPPED := $(WORK)/$(FLOW_VARIANT)_$(STAGE)_flipped

check-floorplan-faults: $(RESULTS)/$(STAGE).odb.def
	sed -E '/(u_pipe_0|g_pipe\\?\[0\\?\])[^ ]*u_level_3[^ ]* fakeram_256x128 /{s/\) FS ;/) N ;/;t;s/\) N ;/) FS ;/}' $< > $(FLIPPED).def
	! LAYOUT_DEF=$(FLIPPED).def $(OPEN_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan_flipped > $(FLIPPED).log 2>&1
	grep "^FAIL  macro orientation" $(FLIPPED).log
	! LAYOUT_DEF=$(WORK)/missing.def $(OPEN_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan_missing > $(WORK)/missing.log 2>&1
	grep "^FAIL  input" $(WORK)/missing.log

timing:
	REPORT_ODB=$(STAGE).odb REPORT_SDC=$(STAGE).sdc $(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/timing_report.tcl \
	  RUN_LOG_NAME_STEM=timing_$(STAGE)

# VIEW=clock draws the clock wiring alone.
VIEW ?= all

# The README's picture of the routed layout
doc/layout.png: $(RESULTS)/6_final.odb.def
	LAYOUT_DEF=$< LAYOUT_IMAGE=$(CURDIR)/$@ LAYOUT_VIEW=floorplan LAYOUT_WIDTH=800 QT_QPA_PLATFORM=offscreen \
	  $(OPEN_FLOW) OR_ARGS=-gui run RUN_SCRIPT=$(CURDIR)/flow/picture.tcl RUN_LOG_NAME_STEM=picture_readme

picture: $(RESULTS)/$(STAGE).odb.def
	LAYOUT_DEF=$< LAYOUT_VIEW=$(VIEW) LAYOUT_IMAGE=$(WORK)/$(FLOW_VARIANT)_$(STAGE)$(if $(filter-out all,$(VIEW)),_$(VIEW)).png QT_QPA_PLATFORM=offscreen \
	  $(OPEN_FLOW) OR_ARGS=-gui run RUN_SCRIPT=$(CURDIR)/flow/picture.tcl RUN_LOG_NAME_STEM=picture_$(STAGE)
include ci.mk
include flow/views.mk
include flow/respin_checks.mk
include eco/eco.mk
include tools/respin.mk
include flow/recovery.mk
include flow/input_hold.mk
