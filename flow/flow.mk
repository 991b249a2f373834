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
# draw: DEF, picture, log, optional um per pixel
define draw
	PICTURE_DEF=$(1) PICTURE=$(2) PICTURE_RESOLUTION=$(or $(4),0.1) QT_QPA_PLATFORM=offscreen \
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
        $(SHARD_PIN_PLAN) $(COMMON_TCL) flow/settings.mk
	$(call run_stage,$(SHARD_DIR),flow/shard/floorplan.tcl,1_floorplan)

$(SHARD_DIR)/2_place.odb: $(SHARD_DIR)/1_floorplan.odb flow/shard/place.tcl
	$(call run_stage,$(SHARD_DIR),flow/shard/place.tcl,2_place)

$(SHARD_DIR)/3_cts.odb: $(SHARD_DIR)/2_place.odb flow/shard/cts.tcl
	$(call run_stage,$(SHARD_DIR),flow/shard/cts.tcl,3_cts)

$(SHARD_DIR)/5_route.odb: $(SHARD_DIR)/3_cts.odb flow/shard/route.tcl
	$(call run_stage,$(SHARD_DIR),flow/shard/route.tcl,5_route)

$(SHARD_DIR)/6_eco.odb: $(SHARD_DIR)/5_route.odb flow/shard/eco.tcl
	$(call run_stage,$(SHARD_DIR),flow/shard/eco.tcl,6_eco)

$(SHARD_DIR)/final.odb: $(SHARD_DIR)/6_eco.odb flow/shard/finish.tcl flow/common/merge_gds.py
	$(call run_stage,$(SHARD_DIR),flow/shard/finish.tcl,7_finish)

$(SHARD_DIR)/final.def $(SHARD_DIR)/final.gds $(SHARD_DIR)/final.v $(SHARD_DIR)/final.spef: $(SHARD_DIR)/final.odb ;

# Abstract and timing views of the final layout, one corner a session
SHARD_VIEW_CORNERS := slow typical fast

$(SHARD_DIR)/shard_%.lib: $(SHARD_DIR)/final.odb flow/shard/views.tcl
	VIEW_CORNER=$* $(PNR) -threads $(LAYOUT_THREADS) -exit flow/shard/views.tcl 2>&1 | tee $(SHARD_DIR)/8_views_$*.log

$(SHARD_DIR)/shard.lef: $(SHARD_DIR)/shard_slow.lib ;

$(SHARD_DIR)/%.png: $(SHARD_DIR)/%.odb $(PICTURE_TCL)
	$(call draw,$(SHARD_DIR)/$*.def,$@,$(SHARD_DIR)/$*_picture.log)

# Publisher, over the shard's abstract and slow view
PUBLISHER_DIR := build/pnr/publisher
PUBLISHER_SHARD_LIB ?= $(SHARD_DIR)/shard_slow.lib
PUBLISHER_SHARD_FAST_LIB ?= $(SHARD_DIR)/shard_fast.lib
SHARD_GDS ?= $(SHARD_DIR)/final.gds
SHARD_LAYOUT_VIEWS := $(SHARD_DIR)/shard.lef $(foreach corner,$(SHARD_VIEW_CORNERS),$(SHARD_DIR)/shard_$(corner).lib)

$(PUBLISHER_DIR)/%: export FLOW_DIR := flow
$(PUBLISHER_DIR)/%: export RESULTS_DIR := $(PUBLISHER_DIR)
$(PUBLISHER_DIR)/%: export NETLIST := $(PUBLISHER_NETLIST)
$(PUBLISHER_DIR)/%: export SDC := $(PUBLISHER_SDC)
$(PUBLISHER_DIR)/%: export MACRO_LEFS := $(foreach macro,$(PUBLISHER_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) \
    $(SHARD_DIR)/shard.lef
$(PUBLISHER_DIR)/%: export MACRO_LIBS := $(foreach macro,$(PUBLISHER_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib) \
    $(PUBLISHER_SHARD_LIB)
$(PUBLISHER_DIR)/%: export MACRO_FAST_LIBS := $(foreach macro,$(PUBLISHER_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib) \
    $(PUBLISHER_SHARD_FAST_LIB)
$(PUBLISHER_DIR)/%: export MACRO_GDS := $(SHARD_GDS)

$(PUBLISHER_DIR)/1_floorplan.odb: $(PUBLISHER_NETLIST) $(PUBLISHER_SDC) $(SHARD_LAYOUT_VIEWS) \
        flow/publisher/floorplan.tcl flow/publisher/pdn.tcl $(PUBLISHER_PIN_PLAN) $(COMMON_TCL) flow/settings.mk
	$(call run_stage,$(PUBLISHER_DIR),flow/publisher/floorplan.tcl,1_floorplan)

$(PUBLISHER_DIR)/2_place.odb: $(PUBLISHER_DIR)/1_floorplan.odb flow/publisher/place.tcl
	$(call run_stage,$(PUBLISHER_DIR),flow/publisher/place.tcl,2_place)

$(PUBLISHER_DIR)/2_place.png: $(PUBLISHER_DIR)/2_place.odb $(PICTURE_TCL)
	$(call draw,$(PUBLISHER_DIR)/2_place.def,$@,$(PUBLISHER_DIR)/2_place_picture.log)

# Publisher clock tree, routing, repair on extracted wires and finish
$(PUBLISHER_DIR)/3_cts.odb: $(PUBLISHER_DIR)/2_place.odb $(PUBLISHER_SHARD_LIB) $(PUBLISHER_SHARD_FAST_LIB) \
        flow/publisher/cts.tcl flow/publisher/clock_groups.tcl
	$(call run_stage,$(PUBLISHER_DIR),flow/publisher/cts.tcl,3_cts)

$(PUBLISHER_DIR)/4_route.odb: $(PUBLISHER_DIR)/3_cts.odb flow/publisher/route.tcl
	$(call run_stage,$(PUBLISHER_DIR),flow/publisher/route.tcl,4_route)

$(PUBLISHER_DIR)/5_eco.odb: $(PUBLISHER_DIR)/4_route.odb $(PUBLISHER_SHARD_FAST_LIB) flow/publisher/eco.tcl
	$(call run_stage,$(PUBLISHER_DIR),flow/publisher/eco.tcl,5_eco)

$(PUBLISHER_DIR)/final.gds: $(PUBLISHER_DIR)/5_eco.odb $(SHARD_GDS) flow/publisher/finish.tcl flow/common/merge_gds.py
	$(call run_stage,$(PUBLISHER_DIR),flow/publisher/finish.tcl,6_finish)

$(PUBLISHER_DIR)/final.def $(PUBLISHER_DIR)/final.odb: $(PUBLISHER_DIR)/final.gds ;

$(PUBLISHER_DIR)/final.png: $(PUBLISHER_DIR)/final.gds $(PICTURE_TCL)
	$(call draw,$(PUBLISHER_DIR)/final.def,$@,$(PUBLISHER_DIR)/final_picture.log)

# Publisher abstract, timing views and parasitics of the final layout, one corner a session
# Each corner reads the shard's view of the same corner.
PUBLISHER_VIEW_CORNERS := slow typical fast
PUBLISHER_MACRO_LIBS := $(foreach macro,$(PUBLISHER_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
PUBLISHER_LAYOUT_VIEWS := $(PUBLISHER_DIR)/publisher.lef \
    $(foreach corner,$(PUBLISHER_VIEW_CORNERS),$(PUBLISHER_DIR)/publisher_$(corner).lib $(PUBLISHER_DIR)/publisher_$(corner).spef)

$(PUBLISHER_DIR)/publisher_%.lib $(PUBLISHER_DIR)/publisher_%.spef: $(PUBLISHER_DIR)/final.odb $(SHARD_DIR)/shard_%.lib \
        flow/publisher/views.tcl
	VIEW_CORNER=$* MACRO_LIBS="$(PUBLISHER_MACRO_LIBS) $(SHARD_DIR)/shard_$*.lib" \
	    $(PNR) -threads $(LAYOUT_THREADS) -exit flow/publisher/views.tcl 2>&1 | tee $(PUBLISHER_DIR)/7_views_$*.log

$(PUBLISHER_DIR)/publisher.lef: $(PUBLISHER_DIR)/publisher_slow.lib ;

# Clock arrival of each tree group against its target at the slow and the fast corner, one corner a session
$(PUBLISHER_DIR)/clock_groups_%.rpt: $(PUBLISHER_DIR)/final.odb $(SHARD_DIR)/shard_%.lib flow/publisher/clock_groups.tcl
	VIEW_CORNER=$* MACRO_LIBS="$(PUBLISHER_MACRO_LIBS) $(SHARD_DIR)/shard_$*.lib" \
	    $(PNR) -threads $(LAYOUT_THREADS) -exit flow/publisher/clock_groups.tcl > $(PUBLISHER_DIR)/clock_groups_$*.log 2>&1 \
	    || { tail -n 20 $(PUBLISHER_DIR)/clock_groups_$*.log; exit 1; }
	tail -n 1 $(PUBLISHER_DIR)/clock_groups_$*.log

# Hold shortfall between clock groups on the routed layout before the repair on extracted wires, at FF
# GROUP_HOLD_MARGIN sets the shortfall's margin, the repair's margin by default.
$(PUBLISHER_DIR)/group_hold_4_route_%_fast.rpt: $(PUBLISHER_DIR)/4_route.odb $(SHARD_DIR)/shard_fast.lib \
        flow/publisher/group_hold.tcl
	VIEW_CORNER=fast GROUP_HOLD_MODE=$* GROUP_HOLD_STAGE=4_route \
	    MACRO_LIBS="$(PUBLISHER_MACRO_LIBS) $(SHARD_DIR)/shard_fast.lib" \
	    $(PNR) -threads $(LAYOUT_THREADS) -exit flow/publisher/group_hold.tcl > $(PUBLISHER_DIR)/group_hold_$*.log 2>&1 \
	    || { tail -n 20 $(PUBLISHER_DIR)/group_hold_$*.log; exit 1; }
	tail -n 1 $(PUBLISHER_DIR)/group_hold_$*.log

.PHONY: group-hold-publisher
group-hold-publisher: $(PUBLISHER_DIR)/group_hold_4_route_func_fast.rpt $(PUBLISHER_DIR)/group_hold_4_route_shift_fast.rpt

.PHONY: clock-groups-publisher
clock-groups-publisher: $(PUBLISHER_DIR)/clock_groups_slow.rpt $(PUBLISHER_DIR)/clock_groups_fast.rpt

.PHONY: views-publisher
views-publisher: $(PUBLISHER_LAYOUT_VIEWS)

# Pin plans of both levels from routed DEFs, named by PIN_PLAN_SHARD_DEF and PIN_PLAN_TOP_DEF and described by
# PIN_PLAN_SOURCE. The committed plans come from release 1.2's routed layouts.
PIN_PLAN_SHARD_DEF ?= $(SHARD_DIR)/final.def
PIN_PLAN_TOP_DEF ?= $(PUBLISHER_DIR)/final.def
PIN_PLAN_SOURCE ?= the current build
.PHONY: pin-plan
pin-plan:
	$(PYTHON) scripts/pin_plan.py --def $(PIN_PLAN_SHARD_DEF) --source "$(PIN_PLAN_SOURCE)'s routed shard" \
	    --out flow/shard/pins.tcl
	$(PYTHON) scripts/pin_plan.py --def $(PIN_PLAN_TOP_DEF) --source "$(PIN_PLAN_SOURCE)'s routed top" \
	    --out flow/publisher/pins.tcl

# Floorplan and scan check of each placed level
CHECK_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py --settings flow/settings.mk --platform $(PLATFORM_DIR)

.PHONY: floorplan-shard place-shard cts-shard route-shard eco-shard finish-shard views-shard picture-shard \
    check-floorplan-shard
floorplan-shard: $(SHARD_DIR)/1_floorplan.odb
place-shard: $(SHARD_DIR)/2_place.odb
cts-shard: $(SHARD_DIR)/3_cts.odb
route-shard: $(SHARD_DIR)/5_route.odb
eco-shard: $(SHARD_DIR)/6_eco.odb
finish-shard: $(SHARD_DIR)/final.odb
views-shard: $(SHARD_LAYOUT_VIEWS)
picture-shard: $(SHARD_DIR)/2_place.png $(SHARD_DIR)/final.png
check-floorplan-shard: $(SHARD_DIR)/2_place.odb
	$(CHECK_FLOORPLAN) --level shard --def $(SHARD_DIR)/2_place.def --limits signoff/shard.limits.toml

.PHONY: floorplan-publisher place-publisher picture-publisher check-floorplan-publisher
floorplan-publisher: $(PUBLISHER_DIR)/1_floorplan.odb
place-publisher: $(PUBLISHER_DIR)/2_place.odb
picture-publisher: $(PUBLISHER_DIR)/2_place.png

.PHONY: cts-publisher route-publisher eco-publisher finish-publisher picture-publisher-final timing-publisher
cts-publisher: $(PUBLISHER_DIR)/3_cts.odb
route-publisher: $(PUBLISHER_DIR)/4_route.odb
eco-publisher: $(PUBLISHER_DIR)/5_eco.odb
finish-publisher: $(PUBLISHER_DIR)/final.gds
picture-publisher-final: $(PUBLISHER_DIR)/final.png

# Slack, limits and clocks of the finished top over the shard's views, between layouts
timing-publisher: $(PUBLISHER_DIR)/final.def
	$(SIGNOFF) run signoff/publisher.toml --only slack,electrical,clocks --out build/signoff/publisher-timing
check-floorplan-publisher: $(PUBLISHER_DIR)/2_place.odb
	$(CHECK_FLOORPLAN) --level publisher --def $(PUBLISHER_DIR)/2_place.def \
	    --limits signoff/publisher.limits.toml --lef $(SHARD_DIR)/shard.lef

# Functional ECO of a routed top (release 1.2's method, eco/eco.mk), then repair on extracted wires, finish and views
# The patch stage writes its routed result under the routed stage's name, so that the top's finish and view scripts
# run unchanged on it.
ECO_PNR := build/eco/pnr
ECO_START_DB ?= $(PUBLISHER_DIR)/final.odb
ECO_CONES_TCL := build/eco/cones/cones.tcl

$(ECO_PNR)/%: export FLOW_DIR := flow
$(ECO_PNR)/%: export RESULTS_DIR := $(ECO_PNR)
$(ECO_PNR)/%: export SDC := $(PUBLISHER_SDC)
$(ECO_PNR)/%: export MACRO_LEFS := $(foreach macro,$(PUBLISHER_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) \
    $(SHARD_DIR)/shard.lef
$(ECO_PNR)/%: export MACRO_LIBS := $(foreach macro,$(PUBLISHER_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib) \
    $(PUBLISHER_SHARD_LIB)
$(ECO_PNR)/%: export MACRO_FAST_LIBS := $(foreach macro,$(PUBLISHER_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib) \
    $(PUBLISHER_SHARD_FAST_LIB)
$(ECO_PNR)/%: export MACRO_GDS := $(SHARD_GDS)
$(ECO_PNR)/%: export ECO_START_DB := $(ECO_START_DB)
$(ECO_PNR)/%: export ECO_CONES_TCL := $(ECO_CONES_TCL)

$(ECO_PNR)/4_route.odb: $(ECO_START_DB) $(ECO_CONES_TCL) flow/eco/patch.tcl
	rm -rf $(ECO_PNR)
	$(call run_stage,$(ECO_PNR),flow/eco/patch.tcl,4_patch)

$(ECO_PNR)/5_eco.odb: $(ECO_PNR)/4_route.odb $(PUBLISHER_SHARD_FAST_LIB) flow/eco/repair.tcl
	$(call run_stage,$(ECO_PNR),flow/eco/repair.tcl,5_eco)

$(ECO_PNR)/final.gds: $(ECO_PNR)/5_eco.odb $(SHARD_GDS) flow/publisher/finish.tcl flow/common/merge_gds.py
	$(call run_stage,$(ECO_PNR),flow/publisher/finish.tcl,6_finish)

$(ECO_PNR)/final.def $(ECO_PNR)/final.odb $(ECO_PNR)/final.v: $(ECO_PNR)/final.gds ;

$(ECO_PNR)/final.png: $(ECO_PNR)/final.gds $(PICTURE_TCL)
	$(call draw,$(ECO_PNR)/final.def,$@,$(ECO_PNR)/final_picture.log)

ECO_LAYOUT_VIEWS := $(ECO_PNR)/publisher.lef \
    $(foreach corner,$(PUBLISHER_VIEW_CORNERS),$(ECO_PNR)/publisher_$(corner).lib $(ECO_PNR)/publisher_$(corner).spef)

$(ECO_PNR)/publisher_%.lib $(ECO_PNR)/publisher_%.spef: $(ECO_PNR)/final.odb $(SHARD_DIR)/shard_%.lib \
        flow/publisher/views.tcl
	VIEW_CORNER=$* MACRO_LIBS="$(PUBLISHER_MACRO_LIBS) $(SHARD_DIR)/shard_$*.lib" \
	    $(PNR) -threads $(LAYOUT_THREADS) -exit flow/publisher/views.tcl 2>&1 | tee $(ECO_PNR)/7_views_$*.log

$(ECO_PNR)/publisher.lef: $(ECO_PNR)/publisher_slow.lib ;

.PHONY: patch-eco repair-eco finish-eco views-eco
patch-eco: $(ECO_PNR)/4_route.odb
repair-eco: $(ECO_PNR)/5_eco.odb
finish-eco: $(ECO_PNR)/final.gds
views-eco: $(ECO_LAYOUT_VIEWS)
