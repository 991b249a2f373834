# Release 1.2's functional ECO: the patched sources, their synthesis and bench
#
# The patches in eco/ apply, in the order of their names, to a copy of rtl/, tb/, model/ and tests/cases/ under
# build/eco/src, never to the frozen sources. The copy's design description, patched too, then names the copy's files.

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_FROZEN_SOURCES := $(shell find rtl tb model tests/cases -type f 2>/dev/null) design.json
ECO_STAMP := $(ECO_SRC)/.applied
ECO_RTL := $(addprefix $(ECO_SRC)/,$(PUBLISHER_RTL))

.PHONY: eco-sources
eco-sources: $(ECO_STAMP)

# The copy is made afresh beside the old one, and only files whose content changed replace the old ones, so that
# the synthesis of the patched RTL runs again only when the RTL itself changed.
$(ECO_STAMP): $(ECO_PATCHES) $(ECO_FROZEN_SOURCES) eco/design.py eco/eco.mk
	rm -rf $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new/tests $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC).new/
	cp -r tests/cases $(ECO_SRC).new/tests/
	cp design.json $(ECO_SRC).new/design.json
	for patch in $(ECO_PATCHES); do \
	    echo "eco: applying $$patch"; \
	    patch -p1 -d $(ECO_SRC).new --no-backup-if-mismatch --forward --silent < $$patch; \
	done
	$(PYTHON) eco/design.py --design $(ECO_SRC).new/design.json --copy $(ECO_SRC) --staged $(ECO_SRC).new \
	    --out $(ECO_SRC).new/design.json
	cd $(ECO_SRC).new && find . -type f | while read -r file; do \
	    cmp -s "$$file" "../src/$$file" || { mkdir -p "../src/$$(dirname "$$file")"; cp "$$file" "../src/$$file"; }; done
	cd $(ECO_SRC) && find . -type f ! -name .applied | while read -r file; do \
	    test -e "../src.new/$$file" || rm -f "$$file"; done
	rm -rf $(ECO_SRC).new
	touch $@

$(ECO_RTL) $(ECO_SRC)/design.json: $(ECO_STAMP) ;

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
	$(MAKE) finish-eco views-eco targets-bump-plan TARGET_TOP_DIR=$(ECO_PNR) TARGETS_DIR=$(ECO_TARGETS_DIR)
	$(SIGNOFF) run signoff/publisher_eco.toml $(SIGNOFF_RECORD)

ECO_TARGETS_DIR := build/targets/eco
ECO_TARGETS = TARGET_TOP_DIR=$(ECO_PNR) TARGETS_DIR=$(ECO_TARGETS_DIR) TARGET_SPEF_DIR=$(ECO_TARGETS_DIR)/spef \
    FOUR_STATE_RTL="$(ECO_RTL)"
targets-eco: $(ECO_STAMP)
	$(MAKE) --no-print-directory targets $(ECO_TARGETS)
targets-eco-faults: $(ECO_STAMP)
	$(MAKE) --no-print-directory targets-faults $(ECO_TARGETS)

