# Hand-off views of both levels

HANDOFF_DIR := build/handoff
HANDOFF_WORK := build/handoff_work
HANDOFF_THREADS ?= 4
HANDOFF_INSTANCES := u_shard0 u_shard1 u_shard2 u_shard3
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift

# The top that is handed off, over the shard
HANDOFF_SPEF_DIR := build/targets/spef/final
HANDOFF_TOP_DIR ?= $(PUBLISHER_DIR)
HANDOFF_TOP_SPEF ?= $(HANDOFF_SPEF_DIR)/publisher.spef

# Layouts that make signoff builds; the hand-off reads them and never starts a layout run
HANDOFF_LAYOUTS := $(foreach file,final.odb final.def final.gds final.v,$(SHARD_DIR)/$(file) $(HANDOFF_TOP_DIR)/$(file)) \
    $(SHARD_LAYOUT_VIEWS)

# Parasitics of each level as flat timing extracts them from the routed DEF, one set for every corner
HANDOFF_SPEFS := $(HANDOFF_SPEF_DIR)/shard.spef $(HANDOFF_TOP_SPEF)

# Speed grades: name, then core period in ps
HANDOFF_GRADE_NAMES := $(foreach grade,$(SPEED_GRADES),$(word 1,$(subst :, ,$(grade))))
grade_period = $(word 2,$(subst :, ,$(filter $(1):%,$(SPEED_GRADES))))

# Timing views of each level at each grade's period, one corner a session, from the layouts that make signoff built
# The top's view of a grade reads the shard's view of the same grade and corner.
define handoff_grade_views
$(HANDOFF_WORK)/views/shard_$(1)/shard_%.lib: $(SHARD_DIR)/final.odb constraints/shard.sdc flow/shard/views.tcl
	mkdir -p $$(@D)
	FLOW_DIR=flow RESULTS_DIR=$(SHARD_DIR) VIEW_DIR=$$(@D) VIEW_CORNER=$$* SDC=constraints/shard.sdc \
	    CORE_PERIOD_PS=$(call grade_period,$(1)) \
	    MACRO_LEFS="$(foreach macro,$(SHARD_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)" \
	    MACRO_LIBS="$(foreach macro,$(SHARD_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)" \
	    $(PNR) -threads $(HANDOFF_THREADS) -exit flow/shard/views.tcl > $$(@D)/views_$$*.log 2>&1 \
	    || { tail -n 20 $$(@D)/views_$$*.log; exit 1; }
	grep '^views: wrote .*\.lib' $$(@D)/views_$$*.log
$(HANDOFF_WORK)/views/publisher_$(1)/publisher_%.lib: $(HANDOFF_TOP_DIR)/final.odb $(HANDOFF_WORK)/views/shard_$(1)/shard_%.lib \
        constraints/publisher.sdc flow/publisher/views.tcl
	mkdir -p $$(@D)
	FLOW_DIR=flow RESULTS_DIR=$(HANDOFF_TOP_DIR) VIEW_DIR=$$(@D) VIEW_CORNER=$$* SDC=constraints/publisher.sdc \
	    CORE_PERIOD_PS=$(call grade_period,$(1)) \
	    MACRO_LEFS="$(foreach macro,$(PUBLISHER_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) $(SHARD_DIR)/shard.lef" \
	    MACRO_LIBS="$(PUBLISHER_MACRO_LIBS) $(HANDOFF_WORK)/views/shard_$(1)/shard_$$*.lib" \
	    $(PNR) -threads $(HANDOFF_THREADS) -exit flow/publisher/views.tcl > $$(@D)/views_$$*.log 2>&1 \
	    || { tail -n 20 $$(@D)/views_$$*.log; exit 1; }
	grep '^views: wrote .*\.lib' $$(@D)/views_$$*.log
endef
$(foreach grade,$(HANDOFF_GRADE_NAMES),$(eval $(call handoff_grade_views,$(grade))))

# Views copied as they are: hand-off name, then source
HANDOFF_COPIES := shard/shard.gds:$(SHARD_DIR)/final.gds shard/shard.lef:$(SHARD_DIR)/shard.lef \
    shard/shard.v:$(SHARD_DIR)/final.v shard/shard.spef:$(HANDOFF_SPEF_DIR)/shard.spef \
    publisher/publisher.gds:$(HANDOFF_TOP_DIR)/final.gds publisher/publisher.lef:$(HANDOFF_TOP_DIR)/publisher.lef \
    publisher/publisher.v:$(HANDOFF_TOP_DIR)/final.v publisher/publisher.spef:$(HANDOFF_TOP_SPEF) \
    $(foreach grade,$(HANDOFF_GRADE_NAMES),$(foreach level,shard publisher,$(foreach corner,$(HANDOFF_CORNERS),\
        $(level)/$(grade)/$(level)_$(corner).lib:$(HANDOFF_WORK)/views/$(level)_$(grade)/$(level)_$(corner).lib))) \
    read_parasitics.tcl:scripts/handoff_parasitics.tcl

define copy_view
$(HANDOFF_DIR)/$(1): $(2)
	mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach copy,$(HANDOFF_COPIES),$(eval $(call copy_view,$(word 1,$(subst :, ,$(copy))),$(word 2,$(subst :, ,$(copy))))))

# Flat netlist, each shard copy under its instance path
HANDOFF_FLAT := $(HANDOFF_DIR)/flat/publisher_flat
$(HANDOFF_FLAT).v: $(HANDOFF_TOP_DIR)/final.v $(SHARD_DIR)/final.v scripts/flat_netlist.tcl
	mkdir -p $(HANDOFF_WORK)
	FLAT_TOP_NETLIST=$(HANDOFF_TOP_DIR)/final.v FLAT_SHARD_NETLIST=$(SHARD_DIR)/final.v FLAT_NETLIST_OUT=$@ \
	    MACRO_LEFS="$(foreach macro,$(SHARD_MACROS) $(PUBLISHER_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)" \
	    MACRO_LIBS="$(foreach macro,$(SHARD_MACROS) $(PUBLISHER_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)" \
	    $(PNR) -threads $(HANDOFF_THREADS) -exit scripts/flat_netlist.tcl > $(HANDOFF_WORK)/flat_netlist.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_WORK)/flat_netlist.log; exit 1; }
	grep '^flat netlist: ' $(HANDOFF_WORK)/flat_netlist.log

# Flat SPEF: the top's, with each shard's merged in under its instance path
$(HANDOFF_FLAT).spef: $(HANDOFF_SPEFS) scripts/flat_spef.py
	mkdir -p $(@D)
	$(PYTHON) scripts/flat_spef.py --top $(HANDOFF_TOP_SPEF) --shard $(HANDOFF_SPEF_DIR)/shard.spef \
	    $(addprefix --instance ,$(HANDOFF_INSTANCES)) --out $@

# Run one flat timing script whose verdict is reported, not required: script, log, settings
# Only a run that ends in a verdict counts, so a crash fails.
handoff_flat = mkdir -p $(dir $(2)); \
    $(3) $(PNR) -threads $(HANDOFF_THREADS) -exit $(1) > $(2) 2>&1 || true; \
    grep -E '^(PASS|FAIL) ' $(2) || { tail -n 20 $(2); echo "handoff: $(1) ended without a verdict"; exit 1; }

# Flat timing of both levels' netlists, over the layouts and their parasitics
HANDOFF_FLAT_ENV := FLAT_TOP_NETLIST=$(HANDOFF_TOP_DIR)/final.v FLAT_SHARD_NETLIST=$(SHARD_DIR)/final.v \
    FLAT_TOP_SPEF_SS=$(HANDOFF_TOP_SPEF) FLAT_TOP_SPEF_FF=$(HANDOFF_TOP_SPEF) \
    FLAT_SHARD_SPEF_SS=$(HANDOFF_SPEF_DIR)/shard.spef FLAT_SHARD_SPEF_FF=$(HANDOFF_SPEF_DIR)/shard.spef \
    FLAT_SDC=constraints/publisher.sdc FLAT_CLOCK_TREE=1
HANDOFF_FLAT_INPUTS := $(HANDOFF_TOP_DIR)/final.v $(SHARD_DIR)/final.v $(HANDOFF_SPEFS) constraints/publisher.sdc \
    scripts/flat_design.tcl

# Port budgets of every shard instance, one mode and corner a session, then one table per instance
HANDOFF_BUDGET_TABLES := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,ss ff,\
    $(HANDOFF_WORK)/budgets/port_budgets_$(mode)_$(corner).tsv))
$(HANDOFF_WORK)/budgets/port_budgets_%.tsv: $(HANDOFF_FLAT_INPUTS) constraints/shard.sdc scripts/port_budgets.tcl
	$(call handoff_flat,scripts/port_budgets.tcl,$(HANDOFF_WORK)/budgets/port_budgets_$*.log,$(HANDOFF_FLAT_ENV) \
	    FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNERS=$(word 2,$(subst _, ,$*)) \
	    FLAT_REPORT_DIR=$(HANDOFF_WORK)/budgets BUDGET_SHARD_SDC=constraints/shard.sdc BUDGET_TOLERANCE_PS=0)
	test -s $@

HANDOFF_BUDGETS := $(foreach instance,$(HANDOFF_INSTANCES),$(HANDOFF_DIR)/budgets/$(instance).tsv)
$(HANDOFF_BUDGETS) &: $(HANDOFF_BUDGET_TABLES) scripts/budget_tables.py
	$(PYTHON) scripts/budget_tables.py --tables $(HANDOFF_WORK)/budgets --out $(HANDOFF_DIR)/budgets \
	    --rst $(HANDOFF_WORK)/budgets/summary.rst

# Flat insertion delay of every register group and macro
$(HANDOFF_WORK)/clock/clock_report.csv: $(HANDOFF_FLAT_INPUTS) scripts/clock_report.tcl
	$(call handoff_flat,scripts/clock_report.tcl,$(HANDOFF_WORK)/clock/clock_report.log,$(HANDOFF_FLAT_ENV) \
	    FLAT_MODE=func FLAT_REPORT_DIR=$(HANDOFF_WORK)/clock \
	    CLOCK_INSERTION_LIMIT_PS=$(TARGET_INSERTION_PS) CLOCK_SKEW_LIMIT_PS=$(TARGET_SKEW_PS))
	test -s $@

$(HANDOFF_DIR)/clock/insertion_delay.csv: $(HANDOFF_WORK)/clock/clock_report.csv
	mkdir -p $(@D)
	cp $< $@

# Standalone constraints of each level, mode and corner, one session each
# write: level, stem (mode_corner), SDC to write; the check reads it back in a session of its own.
handoff_level_env = LEVEL=$(1) LEVEL_MODE=$(word 1,$(subst _, ,$(2))) LEVEL_CORNER=$(word 2,$(subst _, ,$(2))) \
    CORE_PERIOD_PS=$(call grade_period,$(3)) \
    LEVEL_LAYOUT=$(if $(filter shard,$(1)),$(SHARD_DIR),$(HANDOFF_TOP_DIR))/final.odb \
    LEVEL_SPEF=$(if $(filter shard,$(1)),$(HANDOFF_SPEF_DIR)/shard.spef,$(HANDOFF_TOP_SPEF)) \
    STANDALONE_RECORD=$(HANDOFF_WORK)/sdc/$(3)/$(1)_$(2).figures \
    MACRO_LEFS="$(if $(filter shard,$(1)),$(foreach macro,$(SHARD_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef),\
        $(foreach macro,$(PUBLISHER_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) $(SHARD_DIR)/shard.lef)" \
    MACRO_LIBS="$(if $(filter shard,$(1)),$(foreach macro,$(SHARD_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib),\
        $(PUBLISHER_MACRO_LIBS) $(SHARD_DIR)/shard_$(word 2,$(subst _, ,$(2))).lib)"

# write: level, stem (mode_corner), grade, SDC to write; the check reads it back in a session of its own.
define handoff_write_sdc
	mkdir -p $(HANDOFF_WORK)/sdc/$(3) $(dir $(4))
	$(call handoff_level_env,$(1),$(2),$(3)) LEVEL_SDC=constraints/$(1).sdc STANDALONE_SDC=$(4) \
	    $(PNR) -threads $(HANDOFF_THREADS) -exit scripts/standalone_sdc.tcl > $(HANDOFF_WORK)/sdc/$(3)/$(1)_$(2).log 2>&1 \
	    || { tail -n 20 $(HANDOFF_WORK)/sdc/$(3)/$(1)_$(2).log; exit 1; }
	grep '^standalone sdc: ' $(HANDOFF_WORK)/sdc/$(3)/$(1)_$(2).log
endef

# check: level, stem, grade, SDC to read back, log
handoff_check_sdc = status=0; \
    $(call handoff_level_env,$(1),$(2),$(3)) LEVEL_SDC=$(4) \
    $(PNR) -threads $(HANDOFF_THREADS) -exit scripts/check_standalone_sdc.tcl > $(5) 2>&1 || status=$$?; \
    grep -E '^(standalone sdc: |PASS |FAIL )' $(5) || tail -n 5 $(5); \
    grep -q '^PASS ' $(5) && test $$status -eq 0

# Standalone constraints and their checks, for each grade
HANDOFF_LEVEL_INPUTS := $(HANDOFF_SPEFS) scripts/level_design.tcl scripts/standalone_sdc.tcl
define handoff_grade_sdcs
$(HANDOFF_DIR)/shard/$(1)/shard_%.sdc: $(SHARD_DIR)/final.odb constraints/shard.sdc $(HANDOFF_LEVEL_INPUTS)
	$$(call handoff_write_sdc,shard,$$*,$(1),$$@)
$(HANDOFF_DIR)/publisher/$(1)/publisher_%.sdc: $(HANDOFF_TOP_DIR)/final.odb constraints/publisher.sdc \
        $(SHARD_LAYOUT_VIEWS) $(HANDOFF_LEVEL_INPUTS)
	$$(call handoff_write_sdc,publisher,$$*,$(1),$$@)
$(HANDOFF_WORK)/checks/$(1)/shard_%.pass: $(HANDOFF_DIR)/shard/$(1)/shard_%.sdc scripts/check_standalone_sdc.tcl
	mkdir -p $$(@D)
	$$(call handoff_check_sdc,shard,$$*,$(1),$$<,$(HANDOFF_WORK)/checks/$(1)/shard_$$*.log)
	touch $$@
$(HANDOFF_WORK)/checks/$(1)/publisher_%.pass: $(HANDOFF_DIR)/publisher/$(1)/publisher_%.sdc scripts/check_standalone_sdc.tcl
	mkdir -p $$(@D)
	$$(call handoff_check_sdc,publisher,$$*,$(1),$$<,$(HANDOFF_WORK)/checks/$(1)/publisher_$$*.log)
	touch $$@
endef
$(foreach grade,$(HANDOFF_GRADE_NAMES),$(eval $(call handoff_grade_sdcs,$(grade))))

HANDOFF_SDCS := $(foreach grade,$(HANDOFF_GRADE_NAMES),$(foreach level,shard publisher,$(foreach mode,$(HANDOFF_MODES),\
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(level)/$(grade)/$(level)_$(mode)_$(corner).sdc))))

# Every file of the hand-off but its manifest
HANDOFF_FILES := $(foreach copy,$(HANDOFF_COPIES),$(HANDOFF_DIR)/$(word 1,$(subst :, ,$(copy)))) \
    $(HANDOFF_FLAT).v $(HANDOFF_FLAT).spef $(HANDOFF_BUDGETS) $(HANDOFF_DIR)/clock/insertion_delay.csv $(HANDOFF_SDCS)

# Checks of the views, each leaving a stamp when it passes
HANDOFF_CHECKS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/checks/flat_$(mode).pass) \
    $(foreach sdc,$(HANDOFF_SDCS),$(HANDOFF_WORK)/checks/$(notdir $(patsubst %/,%,$(dir $(sdc))))/$(basename $(notdir $(sdc))).pass)

# Check the flat netlist: its flat timing must equal that of the hierarchical netlists, which read both levels'
# SPEFs as the hand-off's reading file does
HANDOFF_HIERARCHICAL_ENV := FLAT_TOP_NETLIST=$(HANDOFF_DIR)/publisher/publisher.v \
    FLAT_SHARD_NETLIST=$(HANDOFF_DIR)/shard/shard.v FLAT_PARASITICS_TCL=$(HANDOFF_DIR)/read_parasitics.tcl \
    FLAT_SDC=constraints/publisher.sdc FLAT_CLOCK_TREE=1
HANDOFF_HIERARCHICAL_INPUTS := $(HANDOFF_DIR)/publisher/publisher.v $(HANDOFF_DIR)/shard/shard.v \
    $(HANDOFF_DIR)/read_parasitics.tcl $(HANDOFF_DIR)/publisher/publisher.spef $(HANDOFF_DIR)/shard/shard.spef

$(HANDOFF_WORK)/flat/hierarchical_%.log: $(HANDOFF_HIERARCHICAL_INPUTS) constraints/publisher.sdc \
        scripts/flat_design.tcl scripts/flat_timing.tcl
	$(call handoff_flat,scripts/flat_timing.tcl,$@.running,$(HANDOFF_HIERARCHICAL_ENV) FLAT_MODE=$* \
	    FLAT_REPORT_DIR=$(HANDOFF_WORK)/flat/hierarchical)
	mv $@.running $@

$(HANDOFF_WORK)/flat/flat_%.log: $(HANDOFF_FLAT).v $(HANDOFF_FLAT).spef constraints/publisher.sdc \
        scripts/flat_design.tcl scripts/flat_timing.tcl
	$(call handoff_flat,scripts/flat_timing.tcl,$@.running,FLAT_NETLIST=$(HANDOFF_FLAT).v \
	    FLAT_SPEF=$(HANDOFF_FLAT).spef FLAT_SDC=constraints/publisher.sdc FLAT_CLOCK_TREE=1 FLAT_MODE=$* \
	    FLAT_REPORT_DIR=$(HANDOFF_WORK)/flat/flat)
	mv $@.running $@

$(HANDOFF_WORK)/checks/flat_%.pass: $(HANDOFF_WORK)/flat/hierarchical_%.log $(HANDOFF_WORK)/flat/flat_%.log \
        scripts/compare_flat_timing.py
	mkdir -p $(@D)
	$(PYTHON) scripts/compare_flat_timing.py --reference $(word 1,$^) --candidate $(word 2,$^)
	touch $@

# Hand-off
# Every layout must exist and be current, so that no view comes from a layout older than its scripts; a file
# in the folder that is no view is removed. The manifest is written last, once every check has passed.
.PHONY: handoff handoff-views handoff-checks
handoff:
	status=0; \
	for file in $(HANDOFF_LAYOUTS); do \
	    if [ ! -e $$file ]; then echo "handoff: $$file is missing; build the layouts with make signoff"; status=1; \
	    elif ! $(MAKE) --no-print-directory -q $$file; then \
	        echo "handoff: $$file is out of date against its sources or inputs; build the layouts again with make signoff"; status=1; fi; \
	done; \
	test $$status -eq 0
	rm -f $(HANDOFF_DIR)/manifest.tsv
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	find $(HANDOFF_DIR) -type f | sort > $(HANDOFF_WORK)/found.txt
	printf '%s\n' $(HANDOFF_FILES) | sort > $(HANDOFF_WORK)/expected.txt
	comm -23 $(HANDOFF_WORK)/found.txt $(HANDOFF_WORK)/expected.txt | while read -r file; do \
	    echo "handoff: removing $$file, which is no view"; rm -f "$$file"; done
	$(MAKE) --no-print-directory handoff-views
	$(MAKE) --no-print-directory handoff-checks
	$(PYTHON) scripts/handoff_manifest.py $(HANDOFF_DIR)

handoff-views: $(HANDOFF_FILES)
handoff-checks: $(HANDOFF_CHECKS)

# Keep the logs of the flat timing runs, which only pattern rules name
.SECONDARY: $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/flat/hierarchical_$(mode).log $(HANDOFF_WORK)/flat/flat_$(mode).log)

# Each check of the views must fail on its fault from tests/faults, with the line given
HANDOFF_FAULTS := $(HANDOFF_WORK)/faults
.PHONY: handoff-faults
handoff-faults: $(HANDOFF_FLAT).v $(HANDOFF_FLAT).spef $(HANDOFF_WORK)/flat/hierarchical_func.log \
        $(HANDOFF_DIR)/shard/1100/shard_func_slow.sdc
	mkdir -p $(HANDOFF_FAULTS)
	echo "handoff-faults: flat netlist with one instance of u_shard2 dropped"
	awk -f tests/faults/dropped_instance.awk $(HANDOFF_FLAT).v > $(HANDOFF_FAULTS)/dropped_instance.v
	cmp -s $(HANDOFF_FLAT).v $(HANDOFF_FAULTS)/dropped_instance.v \
	    && { echo "handoff-faults: the netlist fault matched nothing"; exit 1; } || true
	$(call handoff_flat,scripts/flat_timing.tcl,$(HANDOFF_FAULTS)/dropped_instance.log,\
	    FLAT_NETLIST=$(HANDOFF_FAULTS)/dropped_instance.v FLAT_SPEF=$(HANDOFF_FLAT).spef FLAT_SDC=constraints/publisher.sdc \
	    FLAT_CLOCK_TREE=1 FLAT_MODE=func FLAT_REPORT_DIR=$(HANDOFF_FAULTS)/flat)
	if $(PYTHON) scripts/compare_flat_timing.py --reference $(HANDOFF_WORK)/flat/hierarchical_func.log \
	    --candidate $(HANDOFF_FAULTS)/dropped_instance.log > $(HANDOFF_FAULTS)/dropped_instance.compare 2>&1; then \
	    cat $(HANDOFF_FAULTS)/dropped_instance.compare; echo "handoff-faults: the flat netlist check passed its fault"; \
	    exit 1; fi
	grep -E 'leaf instances.*differs|^FAIL ' $(HANDOFF_FAULTS)/dropped_instance.compare
	echo "handoff-faults: standalone SDC of the shard with one output delay changed"
	sed -f tests/faults/changed_output_delay.sed $(HANDOFF_DIR)/shard/1100/shard_func_slow.sdc \
	    > $(HANDOFF_FAULTS)/changed_output_delay.sdc
	cmp -s $(HANDOFF_DIR)/shard/1100/shard_func_slow.sdc $(HANDOFF_FAULTS)/changed_output_delay.sdc \
	    && { echo "handoff-faults: the SDC fault matched nothing"; exit 1; } || true
	if ( $(call handoff_check_sdc,shard,func_slow,1100,$(HANDOFF_FAULTS)/changed_output_delay.sdc,\
	    $(HANDOFF_FAULTS)/changed_output_delay.log) ); then \
	    echo "handoff-faults: the standalone SDC check passed its fault"; exit 1; fi
	grep -E 'violation: event_credit setup' $(HANDOFF_FAULTS)/changed_output_delay.log
	echo "handoff-faults: every check failed on its fault"
