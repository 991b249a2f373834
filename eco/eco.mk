# Functional ECO of a routed top: the method of release 1.2, kept for the next change in metal layers
#
# An ECO starts from a routed top (ECO_START_DB, release's final.odb) and the synthesis that it was built from
# (ECO_FROZEN_SYNTH, kept with that release). The changed RTL is synthesized with the same script and settings
# (ECO_RTL, by default the project's own sources), the cones of every changed or new register are found by
# comparing both syntheses, copied into the routed database and repaired there with dont_touch on everything
# else. The stages are in flow/flow.mk (patch-eco, repair-eco, finish-eco, views-eco); the sign-off
# configuration of an ECO'd top names its [frozen] start and the cells that it excepts.

ECO_DIR := build/eco
ECO_FROZEN_SYNTH ?=
ECO_RTL ?= $(PUBLISHER_RTL)
ECO_SYNTH := $(ECO_DIR)/synth/synth.v

define eco_needs_frozen
	@test -n "$(ECO_FROZEN_SYNTH)" || { echo "eco: set ECO_FROZEN_SYNTH to the synthesis of the routed start"; exit 1; }
	@test -f "$(ECO_FROZEN_SYNTH)" || { echo "eco: $(ECO_FROZEN_SYNTH) is missing"; exit 1; }
endef

# Synthesis of the changed top, with the same script, constraints and settings as the frozen one
.PHONY: eco-synth eco-cones
eco-synth: $(ECO_SYNTH)
$(ECO_SYNTH): tools/synth.tcl constraints/publisher.sdc $(ECO_RTL) $(SHARD_VIEW_SLOW)
	$(call synthesize_top,$(@D),$(ECO_RTL))

# Changed registers and their cones, from the frozen and the changed synthesis
ECO_CONE_LIBS := $(SS_LIBS) $(foreach macro,$(PUBLISHER_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib) \
    $(SHARD_VIEW_SLOW)
eco-cones: $(ECO_CONES_TCL)
$(ECO_CONES_TCL): $(ECO_SYNTH) eco/cones.py
	$(eco_needs_frozen)
	mkdir -p $(@D)
	$(PYTHON) eco/cones.py --frozen $(ECO_FROZEN_SYNTH) --patched $(ECO_SYNTH) \
	    $(addprefix --lib ,$(ECO_CONE_LIBS)) --report $(@D)/cones.tsv --tcl $@ 2>&1 | tee $(@D)/cones.log

# Rerouted nets of the ECO'd top by class, against the routed start
ECO_START_DEF ?= $(PUBLISHER_DIR)/final.def
.PHONY: eco-footprint eco-picture
eco-footprint: $(ECO_PNR)/final.def eco/rerouted.py
	mkdir -p $(ECO_DIR)/footprint
	$(PYTHON) eco/rerouted.py --start $(ECO_START_DEF) --final $(ECO_PNR)/final.def \
	    --out $(ECO_DIR)/footprint/rerouted.tsv | tee $(ECO_DIR)/footprint/rerouted.log

# Picture of the ECO's region: added cells red, removed cells' places yellow, new wiring blue
eco-picture: $(ECO_DIR)/eco_region.png
$(ECO_DIR)/eco_region.png: $(ECO_PNR)/final.def eco/picture.py
	$(GDS_PYTHON) eco/picture.py --start $(ECO_START_DEF) --final $(ECO_PNR)/final.def \
	    $(addprefix --lef ,$(CELL_LEFS) $(foreach macro,$(PUBLISHER_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) \
	    $(SHARD_DIR)/shard.lef) --out $@
