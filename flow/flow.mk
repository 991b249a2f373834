# Layout stages of the shard and the publisher

include flow/settings.mk

COMMON_TCL := $(wildcard flow/common/*.tcl)
PICTURE_TCL := flow/common/picture.tcl

# Run one stage with its log
# run_stage: level folder, script, log name
define run_stage
	mkdir -p $(1)
	$(PNR) -threads $(LAYOUT_THREADS) -exit $(2) 2>&1 | tee $(1)/$(3).log
endef

# Draw a placed level
# draw: DEF, picture, log
define draw
	PICTURE_DEF=$(1) PICTURE=$(2) PICTURE_RESOLUTION=0.1 QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -threads $(LAYOUT_THREADS) -exit $(PICTURE_TCL) > $(3) 2>&1
endef

# Shard
SHARD_DIR := build/pnr/shard

$(SHARD_DIR)/%: export FLOW_DIR := flow
$(SHARD_DIR)/%: export RESULTS_DIR := $(SHARD_DIR)
$(SHARD_DIR)/%: export NETLIST := $(SHARD_NETLIST)
$(SHARD_DIR)/%: export SDC := $(SHARD_SDC)
$(SHARD_DIR)/%: export MACRO_LEFS := $(foreach macro,$(SHARD_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
$(SHARD_DIR)/%: export MACRO_LIBS := $(foreach macro,$(SHARD_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

$(SHARD_DIR)/1_floorplan.odb: $(SHARD_NETLIST) $(SHARD_SDC) flow/shard/floorplan.tcl flow/shard/pdn.tcl \
        $(COMMON_TCL) flow/settings.mk
	$(call run_stage,$(SHARD_DIR),flow/shard/floorplan.tcl,1_floorplan)

$(SHARD_DIR)/2_place.odb: $(SHARD_DIR)/1_floorplan.odb flow/shard/place.tcl
	$(call run_stage,$(SHARD_DIR),flow/shard/place.tcl,2_place)

$(SHARD_DIR)/shard.lef: $(SHARD_DIR)/2_place.odb

$(SHARD_DIR)/shard_slow.lib: $(SHARD_DIR)/2_place.odb flow/shard/views.tcl
	$(call run_stage,$(SHARD_DIR),flow/shard/views.tcl,3_views)

$(SHARD_DIR)/2_place.png: $(SHARD_DIR)/2_place.odb $(PICTURE_TCL)
	$(call draw,$(SHARD_DIR)/2_place.def,$@,$(SHARD_DIR)/2_place_picture.log)

# Publisher, over the placed shard's abstract and slow view
PUBLISHER_DIR := build/pnr/publisher
SHARD_LAYOUT_VIEWS := $(SHARD_DIR)/shard.lef $(SHARD_DIR)/shard_slow.lib

$(PUBLISHER_DIR)/%: export FLOW_DIR := flow
$(PUBLISHER_DIR)/%: export RESULTS_DIR := $(PUBLISHER_DIR)
$(PUBLISHER_DIR)/%: export NETLIST := $(PUBLISHER_NETLIST)
$(PUBLISHER_DIR)/%: export SDC := $(PUBLISHER_SDC)
$(PUBLISHER_DIR)/%: export MACRO_LEFS := $(foreach macro,$(PUBLISHER_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) \
    $(SHARD_DIR)/shard.lef
$(PUBLISHER_DIR)/%: export MACRO_LIBS := $(foreach macro,$(PUBLISHER_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib) \
    $(SHARD_DIR)/shard_slow.lib

$(PUBLISHER_DIR)/1_floorplan.odb: $(PUBLISHER_NETLIST) $(PUBLISHER_SDC) $(SHARD_LAYOUT_VIEWS) \
        flow/publisher/floorplan.tcl flow/publisher/pdn.tcl $(COMMON_TCL) flow/settings.mk
	$(call run_stage,$(PUBLISHER_DIR),flow/publisher/floorplan.tcl,1_floorplan)

$(PUBLISHER_DIR)/2_place.odb: $(PUBLISHER_DIR)/1_floorplan.odb flow/publisher/place.tcl
	$(call run_stage,$(PUBLISHER_DIR),flow/publisher/place.tcl,2_place)

$(PUBLISHER_DIR)/2_place.png: $(PUBLISHER_DIR)/2_place.odb $(PICTURE_TCL)
	$(call draw,$(PUBLISHER_DIR)/2_place.def,$@,$(PUBLISHER_DIR)/2_place_picture.log)

# Floorplan and scan check of each placed level
CHECK_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py --settings flow/settings.mk --platform $(PLATFORM_DIR)

.PHONY: floorplan-shard place-shard views-shard picture-shard check-floorplan-shard
floorplan-shard: $(SHARD_DIR)/1_floorplan.odb
place-shard: $(SHARD_DIR)/2_place.odb
views-shard: $(SHARD_LAYOUT_VIEWS)
picture-shard: $(SHARD_DIR)/2_place.png
check-floorplan-shard: $(SHARD_DIR)/2_place.odb
	$(CHECK_FLOORPLAN) --level shard --def $(SHARD_DIR)/2_place.def --limits signoff/shard.limits.toml

.PHONY: floorplan-publisher place-publisher picture-publisher check-floorplan-publisher
floorplan-publisher: $(PUBLISHER_DIR)/1_floorplan.odb
place-publisher: $(PUBLISHER_DIR)/2_place.odb
picture-publisher: $(PUBLISHER_DIR)/2_place.png
check-floorplan-publisher: $(PUBLISHER_DIR)/2_place.odb
	$(CHECK_FLOORPLAN) --level publisher --def $(PUBLISHER_DIR)/2_place.def \
	    --limits signoff/publisher.limits.toml --lef $(SHARD_DIR)/shard.lef
