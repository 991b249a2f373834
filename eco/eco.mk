# Release 1.2's functional ECO: the patched sources, their synthesis and bench
#
# The patches in eco/ apply, in the order of their names, to a copy of rtl/, tb/, model/ and tests/cases/ under
# build/eco/src, never to the frozen sources: those named *-rtl.patch to the RTL, the others to the rest. The copy's
# design description, patched too, then names the copy's files.

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_RTL_PATCHES := $(sort $(wildcard eco/*-rtl.patch))
ECO_BENCH_PATCHES := $(filter-out $(ECO_RTL_PATCHES),$(sort $(wildcard eco/*.patch)))
ECO_STAMP := $(ECO_SRC)/.applied
ECO_RTL := $(addprefix $(ECO_SRC)/,$(PUBLISHER_RTL))

# Apply patches to the copy: folder, patches, filter that finds the changed files that the patches must not touch
define apply_patches
	for patch in $(2); do \
	    echo "eco: applying $$patch"; \
	    if grep '^+++ b/' $$patch | $(3) | grep -q .; then \
	        echo "eco: $$patch changes files outside its part of the copy"; exit 1; fi; \
	    patch -p1 -d $(1) --no-backup-if-mismatch --forward --silent < $$patch; \
	done
endef

.PHONY: eco-sources
eco-sources: $(ECO_STAMP)

# Patched RTL, a copy of its own so that a change of the testbench's patches leaves the synthesis and layout alone
$(ECO_RTL) &: $(ECO_RTL_PATCHES) $(shell find rtl -type f)
	rm -rf $(ECO_SRC)/rtl
	mkdir -p $(ECO_SRC)
	cp -r rtl $(ECO_SRC)/
	$(call apply_patches,$(ECO_SRC),$(ECO_RTL_PATCHES),grep -v '^+++ b/rtl/')
	touch $(ECO_RTL)

# Patched testbench, model, cases and design description
$(ECO_STAMP): $(ECO_BENCH_PATCHES) $(shell find tb model tests/cases -type f) design.json $(ECO_RTL) eco/design.py \
        eco/eco.mk
	rm -rf $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/tests $(ECO_SRC)/design.json
	mkdir -p $(ECO_SRC)/tests
	cp -r tb model $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	cp design.json $(ECO_SRC)/design.json
	$(call apply_patches,$(ECO_SRC),$(ECO_BENCH_PATCHES),grep '^+++ b/rtl/')
	$(PYTHON) eco/design.py --design $(ECO_SRC)/design.json --copy $(ECO_SRC) --out $(ECO_SRC)/design.json
	touch $@

$(ECO_SRC)/design.json: $(ECO_STAMP) ;

# Synthesis of the patched top, with the same script, constraints and settings as the frozen one
ECO_SYNTH := $(ECO_DIR)/synth/synth.v
.PHONY: eco-synth
eco-synth: $(ECO_SYNTH)
$(ECO_SYNTH): tools/synth.tcl constraints/publisher.sdc $(ECO_RTL) $(wildcard $(SHARD_VIEW_SLOW))
	$(call synthesize_top,$(@D),$(ECO_RTL))

# Changed registers and their cones, from the frozen and the patched synthesis
ECO_CONE_LIBS := $(SS_LIBS) $(foreach macro,$(PUBLISHER_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib) \
    $(SHARD_VIEW_SLOW)
$(ECO_DIR)/cones/cones.tcl: build/synth/publisher/synth.v $(ECO_SYNTH) eco/cones.py
	mkdir -p $(@D)
	$(PYTHON) eco/cones.py --frozen build/synth/publisher/synth.v --patched $(ECO_SYNTH) \
	    $(addprefix --lib ,$(ECO_CONE_LIBS)) --report $(@D)/cones.tsv --tcl $@ 2>&1 | tee $(@D)/cones.log

# Sign-off of the ECO'd top and the project's own target checks on it, in folders of their own
.PHONY: signoff-eco targets-eco targets-eco-faults
signoff-eco:
	$(MAKE) eco-sources finish-eco views-eco targets-bump-plan TARGET_TOP_DIR=$(ECO_PNR) TARGETS_DIR=$(ECO_TARGETS_DIR)
	$(SIGNOFF) run signoff/publisher_eco.toml $(SIGNOFF_RECORD)

ECO_TARGETS_DIR := build/targets/eco
ECO_TARGETS = TARGET_TOP_DIR=$(ECO_PNR) TARGETS_DIR=$(ECO_TARGETS_DIR) TARGET_SPEF_DIR=$(ECO_TARGETS_DIR)/spef \
    FOUR_STATE_RTL="$(ECO_RTL)"
targets-eco: $(ECO_STAMP)
	$(MAKE) --no-print-directory targets $(ECO_TARGETS)
targets-eco-faults: $(ECO_STAMP)
	$(MAKE) --no-print-directory targets-faults $(ECO_TARGETS)

# Rerouted nets of the ECO'd top by class, against release 1.1's routed top
.PHONY: eco-footprint
eco-footprint: $(ECO_PNR)/final.def $(PUBLISHER_DIR)/final.def eco/rerouted.py
	mkdir -p $(ECO_DIR)/footprint
	$(PYTHON) eco/rerouted.py --start $(PUBLISHER_DIR)/final.def --final $(ECO_PNR)/final.def \
	    --out $(ECO_DIR)/footprint/rerouted.tsv | tee $(ECO_DIR)/footprint/rerouted.log

# Testbench of the patched copy
#
# bench-eco runs the bench check of the patched RTL, beside the frozen levels' bench runs in CI. eco-bench-frozen
# runs each REPLAY_ENABLE run of the patched bench on the RTL of ECO_FROZEN_FROM (the frozen rtl/), where it must
# fail, and ends each run's log with the check that fired.
ECO_FROZEN_DIR := $(ECO_DIR)/frozen
ECO_FROZEN_FROM ?= design.json
ECO_NEW_RUNS := replay_enable replay_reset

.PHONY: bench-eco eco-bench-frozen
bench-eco: $(ECO_STAMP)
	$(SIGNOFF) run signoff/publisher_eco.toml $(if $(BENCH_CORES),-j $(BENCH_CORES)) --only lock,design,bench \
	    --out build/signoff/bench-eco

eco-bench-frozen: $(ECO_STAMP)
	rm -rf $(ECO_FROZEN_DIR)
	mkdir -p $(ECO_FROZEN_DIR)
	$(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	    design["files"] = json.load(open(sys.argv[2]))["files"]; json.dump(design, open(sys.argv[3], "w"), indent=2)' \
	    $(ECO_SRC)/design.json $(ECO_FROZEN_FROM) $(ECO_FROZEN_DIR)/design.json
	$(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); bench = design["bench"]; \
	    print("\n".join(["--timescale " + bench["timescale"]] + sys.argv[2:] + design["files"] + bench["files"]))' \
	    $(ECO_FROZEN_DIR)/design.json $(sort $(wildcard $(ECO_SRC)/tb/models/*.v)) > $(ECO_FROZEN_DIR)/sources.f
	failed=""; \
	for run in $(ECO_NEW_RUNS); do \
	    log=$(ECO_FROZEN_DIR)/$$run.log; \
	    { cat $(ECO_FROZEN_DIR)/sources.f; echo "+test=$$run +cases=$(ECO_SRC)/tests/cases +period_ns=1"; } \
	        > $(ECO_FROZEN_DIR)/$$run.f; \
	    echo "eco-bench-frozen: $$run on the RTL of $(ECO_FROZEN_FROM)"; \
	    $(SIMULATE) $(ECO_FROZEN_DIR)/$$run.f publisher_tb > $$log 2>&1 || true; \
	    if grep -q "^run $$run:" $$log && grep -q "^ERROR cycle" $$log && ! grep -q "^BENCH PASS" $$log; then \
	        outcome="failed as it must: $$(grep -m 1 '^ERROR cycle' $$log)"; \
	    else \
	        outcome="did not fail"; failed="$$failed $$run"; \
	    fi; \
	    echo "outcome: $$run $$outcome" | tee -a $$log; \
	done; \
	echo "eco-bench-frozen: runs that did not fail:$${failed:- none}"; \
	test -z "$$failed"


# Picture of the ECO's region for the run record: added cells red, removed cells' places yellow, new wiring blue
.PHONY: eco-picture
eco-picture: runs/images/eco_region.png
runs/images/eco_region.png: $(ECO_PNR)/final.def $(PUBLISHER_DIR)/final.def eco/picture.py
	$(GDS_PYTHON) eco/picture.py --start $(PUBLISHER_DIR)/final.def --final $(ECO_PNR)/final.def \
	    $(addprefix --lef ,$(CELL_LEFS) $(foreach macro,$(PUBLISHER_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) \
	    $(SHARD_DIR)/shard.lef) --out $@
