# ============================================================================
# eco.mk  Respin trees, their bench and the spare gate proofs
# ============================================================================
# RESPIN_VARIANT=respin1 carries the grant limit alone, respin both changes.
RESPIN_VARIANT ?= respin
RESPIN_DIR     ?= build/respin/$(RESPIN_VARIANT)
RESPIN_TREE    ?= $(RESPIN_DIR)/tree

RESPIN_PATCHES_respin1 := eco/grant_limit.patch
RESPIN_PATCHES_respin  := eco/grant_limit.patch eco/blackhole.patch
RESPIN_PROOFS_respin1  := grant_limit
RESPIN_PROOFS_respin   := grant_limit blackhole

RESPIN_TESTS_respin1 := workload_mix13 workload_mix14 latency exceptions walks table_writes \
                        core_reset apb_reset short_core_reset walk_pairs test_mode \
                        grant_limit grant_boundary respin
RESPIN_TESTS_respin  := $(RESPIN_TESTS_respin1) blackhole

RESPIN_PATCHES = $(or $(RESPIN_PATCHES_$(RESPIN_VARIANT)),$(error RESPIN_VARIANT is respin1 or respin))
RESPIN_COPY   := rtl tb model tests doc tools constraints design.json
SIM_CHECK     ?= tools/sim_check.sh

.PHONY: respin respin-tree respin-design respin-model respin-bench respin-prove respin-prove-fault

respin: respin-model respin-prove respin-prove-fault respin-bench

# ---------------------------------------------------------------- tree
# The tree is laid anew only when a source or a patch changed, so that the
# respin's synthesis and proofs see the same file dates. The spare-cell maps
# are left out of the stamp: the revisions' own checks write them after the
# sign-off, and a new map must not lay the tree and synthesize it again.
RESPIN_STAMP = $(RESPIN_DIR)/sources.sha1

respin-tree:
	@mkdir -p $(RESPIN_DIR)
	@find $(RESPIN_COPY) $(RESPIN_PATCHES) -type f -not -path '*/__pycache__/*' \
	  -not -path 'doc/spare_cells*.rst' | sort | xargs sha1sum > $(RESPIN_STAMP).new
	@if [ -d $(RESPIN_TREE) ] && cmp -s $(RESPIN_STAMP).new $(RESPIN_STAMP); then \
	  rm $(RESPIN_STAMP).new; echo "$(RESPIN_TREE) is up to date"; \
	else \
	  rm -rf $(RESPIN_TREE) $(RESPIN_STAMP) && mkdir -p $(RESPIN_TREE) && \
	  cp -r $(RESPIN_COPY) $(RESPIN_TREE)/ && \
	  for patch in $(RESPIN_PATCHES); do \
	    echo "patch -d $(RESPIN_TREE) -p1 < $$patch"; \
	    patch -d $(RESPIN_TREE) -p1 --batch --no-backup-if-mismatch < $$patch || exit 1; \
	  done && \
	  mv $(RESPIN_STAMP).new $(RESPIN_STAMP); \
	fi

# -------------------------------------------------------------- design
# The sign-off reads the patched tree through its own design.json, in which
# every path of the base that the tree holds points into the tree. Its bench
# runs the base runs and one run of the respin's tests, with the case folder
# of the tree passed as a define, because the bench runs from the project root.
RESPIN_DESIGN := $(RESPIN_DIR)/design.json
RESPIN_RUN    := +test=respin

define RESPIN_DESIGN_SCRIPT
import json, os, sys

base, tree, output, run = sys.argv[1:]
design = json.load(open(base))

def moved(path):
    inside = os.path.join(tree, path)
    return os.path.relpath(inside) if os.path.exists(inside) else path

for key in ("files", "inc"):
    design[key] = [moved(path) for path in design[key]]
for key in ("files", "inc", "data"):
    design["bench"][key] = [moved(path) for path in design["bench"][key]]
for key in ("spec", "model"):
    design[key] = moved(design[key])
design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]

for path in design["files"] + design["bench"]["files"] + design["bench"]["data"] + [design["spec"], design["model"]]:
    if not path.startswith(os.path.relpath(tree) + "/"):
        sys.exit(f"FAIL  respin design: {path} is not in {tree}")

cases = os.path.relpath(os.path.join(tree, "tests", "cases"))
design["bench"]["defines"] = {"GELADA_CASES": f'"{cases}"'}
design["bench"]["plusargs"] = design["bench"]["plusargs"] + [run]
if len(design["bench"]["plusargs"]) > 12:
    sys.exit(f"FAIL  respin design: {len(design['bench']['plusargs'])} runs, twelve at most")
with open(output, "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
print(f"{output}: {len(design['bench']['plusargs'])} runs, sources in {tree}")
endef
export RESPIN_DESIGN_SCRIPT

respin-design: respin-tree
	@python3 -c "$$RESPIN_DESIGN_SCRIPT" design.json $(RESPIN_TREE) $(RESPIN_DESIGN) "$(RESPIN_RUN)"

# --------------------------------------------------------------- model
respin-model: respin-tree
	cd $(RESPIN_TREE) && python3 -m unittest discover -s model

# --------------------------------------------------------------- bench
# Every run goes under gelada_rru_grant_tb, which checks each merge's slot
# choice against the grant limit in every cycle.
RESPIN_LOGS = $(abspath $(RESPIN_DIR))/bench

respin-bench: respin-tree
	@mkdir -p $(RESPIN_LOGS)
	@cd $(RESPIN_TREE) && files="$$(grep -v '^ *$$' tb/files.f)"; passed=0; failed=0; \
	for test in $(RESPIN_TESTS_$(RESPIN_VARIANT)); do \
	  if $(SIM_CHECK) $$test gelada_rru_grant_tb $(RESPIN_LOGS)/$$test.log $$files +test=$$test; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	  fi; \
	  grep -h -E '^FIGURE (requests_per_kcycle|longest_accept_gap|queue_peak|ninth_slot_grants) ' \
	    $(RESPIN_LOGS)/$$test.log | sed 's/^/      /'; \
	done; \
	echo "bench: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# -------------------------------------------------------------- proofs
respin-prove: respin-tree
	@for change in $(RESPIN_PROOFS_$(RESPIN_VARIANT)); do \
	  eco/prove.sh $$change rtl $(RESPIN_TREE)/rtl eco/$$change.v $(RESPIN_DIR)/proof/$$change || exit 1; \
	done

# A wrong gate in a copy of each gate module must fail its proof: pipe 0's
# room term taken from head_valid, and a NAND for a NOR in pipe 1's type
# decode.
RESPIN_FAULT = $(RESPIN_DIR)/fault

respin-prove-fault: respin-tree
	rm -rf $(RESPIN_FAULT)
	mkdir -p $(RESPIN_FAULT)
	sed 's/\.A2(pipe0_full_qn)/.A2(pipe0_head_valid_qn)/' eco/grant_limit.v > $(RESPIN_FAULT)/grant_limit.v
	! cmp -s eco/grant_limit.v $(RESPIN_FAULT)/grant_limit.v
	! eco/prove.sh grant_limit rtl $(RESPIN_TREE)/rtl $(RESPIN_FAULT)/grant_limit.v \
	  $(RESPIN_FAULT)/grant_limit > $(RESPIN_FAULT)/grant_limit.txt
	cat $(RESPIN_FAULT)/grant_limit.txt
	grep -q '^FAIL  proof grant_limit: yosys ended with exit 1 ' $(RESPIN_FAULT)/grant_limit.txt
ifeq ($(RESPIN_VARIANT),respin)
	sed 's/NOR2x1_ASAP7_75t_R   pipe1_lower_gate /NAND2x1_ASAP7_75t_R  pipe1_lower_gate /' \
	  eco/blackhole.v > $(RESPIN_FAULT)/blackhole.v
	! cmp -s eco/blackhole.v $(RESPIN_FAULT)/blackhole.v
	! eco/prove.sh blackhole rtl $(RESPIN_TREE)/rtl $(RESPIN_FAULT)/blackhole.v \
	  $(RESPIN_FAULT)/blackhole > $(RESPIN_FAULT)/blackhole.txt
	cat $(RESPIN_FAULT)/blackhole.txt
	grep -q '^FAIL  proof blackhole: yosys ended with exit 1 ' $(RESPIN_FAULT)/blackhole.txt
endif
