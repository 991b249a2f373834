# Goldeneye-MDP publisher build

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

# Speed grades: name in MHz, then the core clock's period in ps. The layouts close at the first.
SPEED_GRADES := 1100:909 1000:1000

# Tool command lines, then the layout stages
include tools/tools.mk
-include flow/flow.mk

# The project's own target checks
-include scripts/targets.mk

# Hand-off views of both levels
-include scripts/handoff.mk

# The functional ECO method of release 1.2, for the next change of a routed top
-include eco/eco.mk

SIGNOFF ?= signoff

# Synthesis
.PHONY: synth synth-shard synth-publisher
synth: synth-shard synth-publisher
synth-shard: build/synth/shard/synth.v
synth-publisher: build/synth/publisher/synth.v

# Early sign-off of constraints, on the synthesized netlist unless a placed DEF is named
EARLY_SHARD ?= build/synth/shard/synth.v
EARLY_PUBLISHER ?= build/synth/publisher/synth.v

.PHONY: early early-shard early-publisher
early: early-shard early-publisher
early-shard: $(EARLY_SHARD)
	$(SIGNOFF) run signoff/shard.toml --early $(EARLY_SHARD)
early-publisher: $(EARLY_PUBLISHER)
	$(SIGNOFF) run signoff/publisher.toml --early $(EARLY_PUBLISHER)

# Reference model and its tests
.PHONY: model model-test cases
model-test:
	$(PYTHON) -m pytest -v model/test_model.py
cases:
	$(PYTHON) model/generate_cases.py
# Protocol models, outside CI (several minutes)
model:
	sh model/murphi/run.sh

# Testbench on the RTL at both levels, with mutants and, since the RTL freeze, coverage
# BENCH_CORES limits the cores of each sign-off run, so that both levels can run side by side.
BENCH_CHECKS ?= lock,design,bench,coverage,mutants
BENCH_CORES ?=
BENCH_OPTIONS = $(if $(BENCH_CORES),-j $(BENCH_CORES)) --only $(BENCH_CHECKS)
.PHONY: bench bench-publisher bench-shard
bench: bench-publisher bench-shard
bench-publisher:
	$(SIGNOFF) run signoff/publisher.toml $(BENCH_OPTIONS) --out build/signoff/bench-publisher
bench-shard:
	$(SIGNOFF) run signoff/shard.toml $(BENCH_OPTIONS) --out build/signoff/bench-shard

# Proofs that the mutants no port can see change nothing at the ports, outside CI (about two minutes).
# The faults weaken each proof and must fail with a trace.
.PHONY: mutant-proofs mutant-proofs-faults mutant-bench
mutant-proofs:
	sh tests/proofs/run_proofs.sh
mutant-proofs-faults:
	sh tests/proofs/run_proofs.sh --faults

# Testbench runs on the design and on the mutants that only move timing, about a minute each
MUTANT_JOBS ?= 4
MUTANTS_TIMING ?= dirty_bit_ask86 drain_oldest_bank0 pending_set2_bank0 delta_pack_ready image_pack_reset
mutant-bench:
	sh tests/mutants/run_bench.sh --jobs $(MUTANT_JOBS) design $(MUTANTS_TIMING)

# The floorplan check must fail on a placed shard with one order bank turned away from its strip, and on one a row
# taller than the released outline
.PHONY: check-floorplan-fault
check-floorplan-fault: $(SHARD_DIR)/2_place.odb
	mkdir -p build/faults
	sed -E -e '/u_node_bank1\.u_macro fakeram_256x128/s/ N ;/ FN ;/;t' -e '/u_node_bank1\.u_macro fakeram_256x128/s/ FN ;/ N ;/' $(SHARD_DIR)/2_place.def > build/faults/turned_bank.def
	if $(CHECK_FLOORPLAN) --level shard --def build/faults/turned_bank.def --limits signoff/shard.limits.toml \
	    > build/faults/turned_bank.log 2>&1; then \
	    echo "check-floorplan-fault: the check passed a turned bank"; exit 1; fi
	grep FAIL build/faults/turned_bank.log
	awk -f tests/faults/taller_die.awk $(SHARD_DIR)/2_place.def > build/faults/taller_die.def
	if $(CHECK_FLOORPLAN) --level shard --def build/faults/taller_die.def --limits signoff/shard.limits.toml \
	    > build/faults/taller_die.log 2>&1; then \
	    echo "check-floorplan-fault: the check passed a shard one row taller"; exit 1; fi
	grep 'FAIL die area' build/faults/taller_die.log
	echo "check-floorplan-fault: the check failed as it must"

# Full sign-off of both levels in both speed grades from synthesis to GDS, then the project's own target checks at
# both periods, outside CI. One layout of each level serves both grades: the layouts are built first, then both
# grades of a level are signed off side by side, each with its log in build/signoff-logs. Every step runs; the
# summary names the ones that failed. SIGNOFF_RECORD=--record writes each configuration's figures to
# runs/signoff.csv, the shards' first, since the top of each grade counts its shard's run.
SIGNOFF_LOGS := build/signoff-logs
SIGNOFF_STAGES := signoff-shard,signoff-shard-1100 signoff-publisher,signoff-publisher-1100 targets
SIGNOFF_RECORD ?=
.PHONY: signoff signoff-layouts signoff-shard signoff-shard-1100 signoff-publisher signoff-publisher-1100 release
signoff-layouts:
	$(MAKE) finish-shard views-shard
	$(MAKE) finish-publisher targets-bump-plan
signoff-shard:
	$(MAKE) finish-shard views-shard
	$(SIGNOFF) run signoff/shard.toml $(SIGNOFF_RECORD)
signoff-shard-1100:
	$(MAKE) finish-shard views-shard
	$(SIGNOFF) run signoff/shard_1100.toml $(SIGNOFF_RECORD)
signoff-publisher:
	$(MAKE) finish-publisher targets-bump-plan
	$(SIGNOFF) run signoff/publisher.toml $(SIGNOFF_RECORD)
signoff-publisher-1100:
	$(MAKE) finish-publisher targets-bump-plan
	$(SIGNOFF) run signoff/publisher_1100.toml $(SIGNOFF_RECORD)

# Run each stage's steps side by side, each with its log, and name the steps that failed
# run_stages: stages, each a comma-separated list of make targets
define run_stages
	mkdir -p $(SIGNOFF_LOGS); \
	failed=""; \
	for stage in $(1); do \
	    steps=$$(echo $$stage | tr , ' '); \
	    for step in $$steps; do \
	        echo "$@: $$step, log in $(SIGNOFF_LOGS)/$$step.log"; \
	        ( start=$$SECONDS; status=0; \
	          $(MAKE) --no-print-directory $$step > $(SIGNOFF_LOGS)/$$step.log 2>&1 || status=$$?; \
	          echo "$$status $$((SECONDS - start))" > $(SIGNOFF_LOGS)/$$step.status ) & \
	    done; \
	    wait; \
	    for step in $$steps; do \
	        read status seconds < $(SIGNOFF_LOGS)/$$step.status; \
	        tail -n 3 $(SIGNOFF_LOGS)/$$step.log; \
	        echo "$@: $$step ended with status $$status after $$seconds s"; \
	        test "$$status" = 0 || failed="$$failed $$step"; \
	    done; \
	done; \
	echo "$@: failed:$${failed:- none}"; \
	test -z "$$failed"
endef

signoff:
	$(MAKE) --no-print-directory signoff-layouts
	$(call run_stages,$(SIGNOFF_STAGES))

# Release bars of every configuration, after make signoff SIGNOFF_RECORD=--record
# Each configuration runs in a folder of its own, so that each top still finds its grade's recorded shard run.
# A phony target takes no pattern rule, so each configuration's step is a rule of its own.
RELEASE_CONFIGURATIONS := shard shard_1100 publisher publisher_1100
RELEASE_STAGES := release-shard,release-shard_1100 release-publisher,release-publisher_1100
define release_step
.PHONY: release-$(1)
release-$(1):
	$$(SIGNOFF) run signoff/$(1).toml --release --out build/signoff/$(1)-release
endef
$(foreach configuration,$(RELEASE_CONFIGURATIONS),$(eval $(call release_step,$(configuration))))
release:
	$(call run_stages,$(RELEASE_STAGES))

# Bump plan: the drop analysis's feed points under each bump pad, from the routed grid
.PHONY: bump-plan
bump-plan: $(PUBLISHER_DIR)/final.def
	$(PYTHON) scripts/bump_plan.py --def $(PUBLISHER_DIR)/final.def --shard-lef $(SHARD_DIR)/shard.lef \
	    --out signoff/publisher.bumps.toml

# Continuous integration: every step runs, and the summary counts the failures
# The testbench runs of both levels take most of the time, so they run side by side in the background while the layout steps run in turn; their logs are printed once they end.
CI_DIR := build/ci
CI_BACKGROUND_STEPS := bench-publisher bench-shard
CI_BENCH_CORES ?= 5
CI_STEPS := model-test place-shard check-floorplan-shard check-floorplan-fault \
    equiv-place early-shard views-shard early-publisher
.PHONY: ci equiv-place
equiv-place: $(SHARD_DIR)/2_place.odb
	$(MAKE) equiv-shard EQUIV_NETLIST=$(SHARD_DIR)/2_place.v
ci:
	mkdir -p $(CI_DIR); \
	for step in $(CI_BACKGROUND_STEPS); do \
	    ( start=$$SECONDS; status=0; \
	      $(MAKE) --no-print-directory $$step BENCH_CORES=$(CI_BENCH_CORES) > $(CI_DIR)/$$step.log 2>&1 || status=$$?; \
	      echo "$$status $$((SECONDS - start))" > $(CI_DIR)/$$step.status ) & \
	done; \
	passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	    echo "ci: $$step"; start=$$SECONDS; \
	    if $(MAKE) --no-print-directory $$step EARLY_SHARD=$(SHARD_DIR)/2_place.def; then \
	        passed=$$((passed + 1)); else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	    echo "ci: $$step took $$((SECONDS - start)) s"; \
	done; \
	wait; \
	for step in $(CI_BACKGROUND_STEPS); do \
	    echo "ci: $$step"; cat $(CI_DIR)/$$step.log || true; \
	    read status took < $(CI_DIR)/$$step.status || status=1; \
	    echo "ci: $$step took $${took:-?} s"; \
	    if [ "$$status" = 0 ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	echo "ci: failed:$${failures:- none}"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Small pictures of the routed levels for the documents, drawn from the final DEFs
.PHONY: doc-pictures
doc-pictures: doc/images/shard.png doc/images/publisher.png
doc/images/shard.png: export MACRO_LEFS := $(foreach macro,$(SHARD_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
doc/images/shard.png: $(SHARD_DIR)/final.odb $(PICTURE_TCL)
	$(call draw,$(SHARD_DIR)/final.def,$@,build/doc_picture_shard.log,0.3)
doc/images/publisher.png: export MACRO_LEFS := $(foreach macro,$(PUBLISHER_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) \
    $(SHARD_DIR)/shard.lef
doc/images/publisher.png: $(PUBLISHER_DIR)/final.odb $(PICTURE_TCL)
	$(call draw,$(PUBLISHER_DIR)/final.def,$@,build/doc_picture_publisher.log,0.75)

# Small pictures of the placed levels for the run records
doc-pictures: runs/images/shard_placed.png runs/images/publisher_placed.png
runs/images/shard_placed.png: export MACRO_LEFS := $(foreach macro,$(SHARD_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
runs/images/shard_placed.png: $(SHARD_DIR)/2_place.odb $(PICTURE_TCL)
	$(call draw,$(SHARD_DIR)/2_place.def,$@,build/doc_picture_shard_placed.log,0.3)
runs/images/publisher_placed.png: export MACRO_LEFS := $(foreach macro,$(PUBLISHER_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) \
    $(SHARD_DIR)/shard.lef
runs/images/publisher_placed.png: $(PUBLISHER_DIR)/2_place.odb $(PICTURE_TCL)
	$(call draw,$(PUBLISHER_DIR)/2_place.def,$@,build/doc_picture_publisher_placed.log,0.75)
