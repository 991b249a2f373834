# Goldeneye-MDP publisher build

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

# Tool command lines, then the layout stages
include tools/tools.mk
-include flow/flow.mk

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

# Testbench, reference model and full sign-off
.PHONY: bench model signoff
bench model signoff:
	@echo "$@: no recipe is set up for this target yet"
	@exit 1
