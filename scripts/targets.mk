# Target checks beyond sign-off

TARGETS_DIR := build/targets
TARGETS_THREADS ?= 4

# The specification's targets
TARGET_SKEW_PS := 100
TARGET_INSERTION_PS := 600
TARGET_HOLD_SHARE_PCT := 10
# Release 1.1's own bound on the top's hold buffers, which the specification does not set
TARGET_TOP_HOLD_PCT ?= 5.0
TARGET_SLVT_PCT := 32
TARGET_UTILIZATION_PCT := 56
TARGET_CHANNEL_UM := 10

# Layouts under check, the routed ones unless TARGET_STAGE names another stage (2_place)
# Before the clock tree, timing runs with ideal clocks and the parasitics are estimated from the placement.
TARGET_STAGE ?= final
TARGET_SHARD_DIR ?= build/pnr/shard
TARGET_TOP_DIR ?= build/pnr/publisher
TARGET_SHARD_NETLIST ?= $(TARGET_SHARD_DIR)/$(TARGET_STAGE).v
TARGET_TOP_NETLIST ?= $(TARGET_TOP_DIR)/$(TARGET_STAGE).v
TARGET_SHARD_DEF ?= $(TARGET_SHARD_DIR)/$(TARGET_STAGE).def
TARGET_TOP_DEF ?= $(TARGET_TOP_DIR)/$(TARGET_STAGE).def
TARGET_SHARD_LEF ?= $(TARGET_SHARD_DIR)/shard.lef
TARGET_PARASITICS ?= $(if $(filter final,$(TARGET_STAGE)),routed,placed)
TARGET_CLOCK_TREE ?= $(if $(filter final,$(TARGET_STAGE)),1,0)

# Parasitics of each level and corner; the extraction serves both corners unless the flow's own are named
TARGET_SPEF_DIR := build/targets/spef/$(TARGET_STAGE)
TARGET_SHARD_SPEF_SS ?= $(TARGET_SPEF_DIR)/shard.spef
TARGET_SHARD_SPEF_FF ?= $(TARGET_SPEF_DIR)/shard.spef
TARGET_TOP_SPEF_SS ?= $(TARGET_SPEF_DIR)/publisher.spef
TARGET_TOP_SPEF_FF ?= $(TARGET_SPEF_DIR)/publisher.spef

# Hold buffers as the router names them, and every delay cell, which only hold repair uses
# Hold repair also resizes port and repair buffers to delay cells where setup allows it; these keep their names.
TARGET_HOLD_PATTERN ?= ^hold|^HB[0-9]

# Extract the parasitics of each level
# The layouts are named by wildcard, so that these checks never start a layout run; a missing one fails here.
$(TARGET_SPEF_DIR)/shard.spef: $(wildcard $(TARGET_SHARD_DEF)) scripts/extract_parasitics.tcl
	mkdir -p $(@D)
	PARASITICS_DEF=$(TARGET_SHARD_DEF) PARASITICS_SPEF=$@ PARASITICS_SOURCE=$(TARGET_PARASITICS) \
	    $(OPENROAD) -threads $(TARGETS_THREADS) -exit scripts/extract_parasitics.tcl > $(@D)/shard.log 2>&1 \
	    || { tail -n 20 $(@D)/shard.log; exit 1; }
	tail -n 1 $(@D)/shard.log

$(TARGET_SPEF_DIR)/publisher.spef: $(wildcard $(TARGET_TOP_DEF)) scripts/extract_parasitics.tcl
	mkdir -p $(@D)
	PARASITICS_DEF=$(TARGET_TOP_DEF) PARASITICS_SPEF=$@ PARASITICS_SOURCE=$(TARGET_PARASITICS) \
	    PARASITICS_LEFS=$(TARGET_SHARD_LEF) \
	    $(OPENROAD) -threads $(TARGETS_THREADS) -exit scripts/extract_parasitics.tcl > $(@D)/publisher.log 2>&1 \
	    || { tail -n 20 $(@D)/publisher.log; exit 1; }
	tail -n 1 $(@D)/publisher.log

# Flat design of both levels, for the timing scripts
FLAT_ENV = FLAT_TOP_NETLIST=$(TARGET_TOP_NETLIST) FLAT_SHARD_NETLIST=$(TARGET_SHARD_NETLIST) \
    FLAT_TOP_SPEF_SS=$(TARGET_TOP_SPEF_SS) FLAT_TOP_SPEF_FF=$(TARGET_TOP_SPEF_FF) \
    FLAT_SHARD_SPEF_SS=$(TARGET_SHARD_SPEF_SS) FLAT_SHARD_SPEF_FF=$(TARGET_SHARD_SPEF_FF) \
    FLAT_SDC=constraints/publisher.sdc FLAT_CLOCK_TREE=$(TARGET_CLOCK_TREE) FLAT_REPORT_DIR=$(TARGETS_DIR)
FLAT_SPEFS := $(sort $(TARGET_TOP_SPEF_SS) $(TARGET_TOP_SPEF_FF) $(TARGET_SHARD_SPEF_SS) $(TARGET_SHARD_SPEF_FF))

# Run one flat timing script: script, log name, further settings
# The progress and verdict lines are printed from the log, and only a PASS line with exit status 0 passes.
run_flat = mkdir -p $(TARGETS_DIR); status=0; \
    $(FLAT_ENV) $(3) $(PNR) -threads $(TARGETS_THREADS) -exit $(1) > $(TARGETS_DIR)/$(2).log 2>&1 || status=$$?; \
    grep -E '^(flat|clock|budgets): |^(PASS|FAIL) ' $(TARGETS_DIR)/$(2).log || tail -n 5 $(TARGETS_DIR)/$(2).log; \
    grep -qE '^PASS ' $(TARGETS_DIR)/$(2).log && test $$status -eq 0

# Make that runs the checks again, with the faults' inputs
TARGETS_MAKEFILE ?= Makefile
TARGETS_MAKE = $(MAKE) --no-print-directory -f $(TARGETS_MAKEFILE)

.PHONY: targets targets-faults targets-flat-timing targets-clock targets-budgets targets-shares targets-bump-plan \
    targets-scan \
    targets-scan-shard targets-scan-publisher targets-four-state

# Flat setup and hold in both modes
targets-flat-timing: $(FLAT_SPEFS)
	status=0; \
	for mode in func shift; do \
	    echo "targets: flat timing in $$mode"; \
	    ( $(call run_flat,scripts/flat_timing.tcl,flat_timing_$$mode,FLAT_MODE=$$mode) ) || status=1; \
	done; \
	exit $$status

# Flat insertion delay and skew
targets-clock: $(FLAT_SPEFS)
	$(call run_flat,scripts/clock_report.tcl,clock_report,FLAT_MODE=func FLAT_CLOCK_TREE=1 \
	    CLOCK_INSERTION_LIMIT_PS=$(TARGET_INSERTION_PS) CLOCK_SKEW_LIMIT_PS=$(TARGET_SKEW_PS))

# Shard port budgets rebuilt from flat timing, one mode and corner a session
TARGET_BUDGET_SDC ?= constraints/shard.sdc
targets-budgets: $(FLAT_SPEFS)
	status=0; \
	for mode in func shift; do \
	    for corner in ss ff; do \
	        echo "targets: port budgets in $$mode at $$corner"; \
	        ( $(call run_flat,scripts/port_budgets.tcl,port_budgets_$${mode}_$$corner,FLAT_MODE=$$mode \
	            FLAT_CORNERS=$$corner BUDGET_SHARD_SDC=$(TARGET_BUDGET_SDC) BUDGET_TOLERANCE_PS=0) ) || status=1; \
	    done; \
	done; \
	exit $$status

# Hold-buffer and SLVT shares, shard utilization and top channels
targets-shares:
	$(PYTHON) scripts/shares.py --shard-def $(TARGET_SHARD_DEF) --top-def $(TARGET_TOP_DEF) \
	    --shard-lef $(TARGET_SHARD_LEF) --platform $(PLATFORM_DIR) --hold-pattern '$(TARGET_HOLD_PATTERN)' \
	    --hold-limit $(TARGET_HOLD_SHARE_PCT) --top-hold-target $(TARGET_TOP_HOLD_PCT) --slvt-limit $(TARGET_SLVT_PCT) \
	    --utilization $(TARGET_UTILIZATION_PCT) --halo $(SHARD_MACRO_HALO) --channel-limit $(TARGET_CHANNEL_UM)

# Scan shift through every chain of each level's netlist
SCAN_SHIFT = $(PYTHON) scripts/scan_shift.py --platform $(PLATFORM_DIR) \
    --simulator "$(SIMULATE) --netlist"
SHARD_MODELS := --models tb/models/fakeram_256x64.v --models tb/models/fakeram_256x128.v
targets-scan: targets-scan-shard targets-scan-publisher
targets-scan-shard:
	$(SCAN_SHIFT) --top shard --netlist $(TARGET_SHARD_NETLIST) --chains 4 --clock clk $(SHARD_MODELS) \
	    --out $(TARGETS_DIR)/scan/shard
targets-scan-publisher:
	$(SCAN_SHIFT) --top publisher --netlist $(TARGET_TOP_NETLIST) --netlist $(TARGET_SHARD_NETLIST) --chains 21 \
	    --clock clk --clock ring_clk $(SHARD_MODELS) --models tb/models/fakeram7_256x256.v \
	    --out $(TARGETS_DIR)/scan/publisher

# Bump plan of the drop analysis against a fresh one from the routed grid
TARGET_BUMPS ?= signoff/publisher.bumps.toml
targets-bump-plan:
	mkdir -p $(TARGETS_DIR)/bump_plan
	$(PYTHON) scripts/bump_plan.py --def $(TARGET_TOP_DEF) --shard-lef $(TARGET_SHARD_LEF) \
	    --out $(TARGETS_DIR)/bump_plan/publisher.bumps.toml
	if cmp -s $(TARGET_BUMPS) $(TARGETS_DIR)/bump_plan/publisher.bumps.toml; then \
	    echo "PASS bump plan: $(TARGET_BUMPS) feeds the routed grid"; \
	else echo "FAIL bump plan: $(TARGET_BUMPS) differs from the routed grid's, run make bump-plan"; exit 1; fi

# Clock wires on M5 to M7 at twice the LEF spacing, on all but 0.5% of each level's clock wire
# The router keeps the clock nets' rule where it can, and lets a few wires come to the LEF spacing where clock
# chains crowd the spine's centre; every such spot is listed in the report. Within 0.5 um of a port pin, a clock
# wire beside another port's wire keeps the pin row's pitch, which the pinned pin order sets.
CLOCK_SPACING = $(PYTHON) scripts/check_clock_spacing.py --tech-lef $(TECH_LEF) $(addprefix --lef ,$(CELL_LEFS)) \
    --layers M5 M6 M7 --factor 2 --select both --pin-stub 0.5 --max-under-pct 0.5
.PHONY: targets-clock-spacing targets-clock-spacing-shard targets-clock-spacing-publisher
targets-clock-spacing:
	status=0; \
	$(TARGETS_MAKE) targets-clock-spacing-shard || status=1; \
	$(TARGETS_MAKE) targets-clock-spacing-publisher || status=1; \
	exit $$status
targets-clock-spacing-shard:
	mkdir -p $(TARGETS_DIR)/clock_spacing
	$(CLOCK_SPACING) --def $(TARGET_SHARD_DEF) $(foreach macro,$(SHARD_MACROS),--lef $(PLATFORM_DIR)/lef/$(macro).lef) \
	    --report $(TARGETS_DIR)/clock_spacing/shard.tsv --summary $(TARGETS_DIR)/clock_spacing/shard_summary.tsv
targets-clock-spacing-publisher:
	mkdir -p $(TARGETS_DIR)/clock_spacing
	$(CLOCK_SPACING) --def $(TARGET_TOP_DEF) $(foreach macro,$(PUBLISHER_MACROS),--lef $(PLATFORM_DIR)/lef/$(macro).lef) \
	    --lef $(TARGET_SHARD_LEF) --report $(TARGETS_DIR)/clock_spacing/publisher.tsv \
	    --summary $(TARGETS_DIR)/clock_spacing/publisher_summary.tsv

# Spare cells of each level: share of the function's cells, complete clusters, and their reach
targets-spares:
	$(PYTHON) scripts/spare_report.py --platform $(PLATFORM_DIR) \
	    $(foreach macro,$(SHARD_MACROS) $(PUBLISHER_MACROS),--lef $(PLATFORM_DIR)/lef/$(macro).lef) \
	    --lef $(TARGET_SHARD_LEF) --mix '$(SPARE_MIX)' --tie $(SPARE_TIE) --max-distance 30 \
	    --min-share 0.5 --max-share 1.5 --shard-def $(TARGET_SHARD_DEF) --top-def $(TARGET_TOP_DEF)

# Four-state reset of the publisher's RTL
FOUR_STATE_RTL ?= $(PUBLISHER_RTL)
targets-four-state:
	mkdir -p $(TARGETS_DIR)/four_state
	printf '%s\n' $(FOUR_STATE_RTL) $(sort $(wildcard tb/models/*.v)) scripts/four_state.sv > $(TARGETS_DIR)/four_state/files.f
	status=0; $(SIMULATE) $(TARGETS_DIR)/four_state/files.f four_state_tb \
	    > $(TARGETS_DIR)/four_state/sim.log 2>&1 || status=$$?; \
	grep -E '^(four_state|PASS|FAIL)' $(TARGETS_DIR)/four_state/sim.log || tail -n 5 $(TARGETS_DIR)/four_state/sim.log; \
	grep -q '^PASS ' $(TARGETS_DIR)/four_state/sim.log && test $$status -eq 0

# Every target check of one speed grade; each runs, and the summary counts the failures
TARGET_CHECKS := targets-flat-timing targets-clock targets-budgets targets-shares targets-bump-plan \
    targets-scan-shard targets-scan-publisher targets-four-state targets-clock-spacing targets-spares
.PHONY: targets-grade
targets-grade:
	echo "targets: core period $(CORE_PERIOD_PS) ps, reports in $(TARGETS_DIR)"; \
	passed=0; failed=0; failures=""; \
	for check in $(TARGET_CHECKS); do \
	    echo "targets: $$check"; \
	    if $(TARGETS_MAKE) $$check; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); failures="$$failures $$check"; fi; \
	done; \
	echo "targets: failed:$${failures:- none}"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Every check at each speed grade's core period, in a folder of its own
targets:
	status=0; \
	for grade in $(SPEED_GRADES); do \
	    name=$${grade%%:*}; period=$${grade##*:}; \
	    echo "targets: $$name MHz grade"; \
	    $(TARGETS_MAKE) targets-grade CORE_PERIOD_PS=$$period TARGETS_DIR=$(TARGETS_DIR)/$$name || status=1; \
	done; \
	exit $$status

# Each check must fail on its fault from tests/faults
# expect_fault: check name, make target with the faulty inputs, log, line that the failure must show
FAULTS_DIR := $(TARGETS_DIR)/faults
define expect_fault
	echo "targets-faults: $(1)"; \
	if $(TARGETS_MAKE) $(2) > $(FAULTS_DIR)/$(3).log 2>&1; then \
	    echo "targets-faults: $(1) passed its fault"; exit 1; fi; \
	if ! grep -E -- '$(4)' $(FAULTS_DIR)/$(3).log; then \
	    echo "targets-faults: $(1) failed without the expected line, see $(FAULTS_DIR)/$(3).log"; exit 1; fi
endef

targets-faults: $(FLAT_SPEFS)
	mkdir -p $(FAULTS_DIR)
	awk -f tests/faults/heavy_credit_net.awk $(TARGET_SHARD_SPEF_SS) > $(FAULTS_DIR)/heavy_credit_net.spef
	awk -f tests/faults/heavy_clock_net.awk $(TARGET_SHARD_SPEF_SS) > $(FAULTS_DIR)/heavy_clock_net.spef
	sed -f tests/faults/tight_budget.sed $(TARGET_BUDGET_SDC) > $(FAULTS_DIR)/tight_budget.sdc
	awk -f tests/faults/wide_channel.awk $(TARGET_TOP_DEF) > $(FAULTS_DIR)/wide_channel.def
	awk -f tests/faults/scan_enable_low.awk $(TARGET_SHARD_NETLIST) > $(FAULTS_DIR)/scan_enable_low.v
	mkdir -p $(FAULTS_DIR)/rtl
	sed -f tests/faults/four_state_miss_pending.sed rtl/top/gap_fill.v > $(FAULTS_DIR)/rtl/gap_fill.v
	cmp -s $(TARGET_BUDGET_SDC) $(FAULTS_DIR)/tight_budget.sdc && { echo "targets-faults: the budget fault matched nothing"; exit 1; } || true
	cmp -s rtl/top/gap_fill.v $(FAULTS_DIR)/rtl/gap_fill.v && { echo "targets-faults: the RTL fault matched nothing"; exit 1; } || true
	$(call expect_fault,flat timing,targets-flat-timing TARGET_SHARD_SPEF_SS=$(FAULTS_DIR)/heavy_credit_net.spef \
	    TARGET_SHARD_SPEF_FF=$(FAULTS_DIR)/heavy_credit_net.spef TARGETS_DIR=$(FAULTS_DIR)/flat,flat_timing,SS +setup WNS +-)
	$(call expect_fault,clock report,targets-clock TARGET_SHARD_SPEF_SS=$(FAULTS_DIR)/heavy_clock_net.spef \
	    TARGET_SHARD_SPEF_FF=$(FAULTS_DIR)/heavy_clock_net.spef TARGETS_DIR=$(FAULTS_DIR)/clock,clock_report,violation: SS insertion)
	$(call expect_fault,port budgets,targets-budgets TARGET_BUDGET_SDC=$(FAULTS_DIR)/tight_budget.sdc \
	    TARGETS_DIR=$(FAULTS_DIR)/budgets,port_budgets,input max .* against a budget of 5 ps)
	$(call expect_fault,shares,targets-shares TARGET_TOP_DEF=$(FAULTS_DIR)/wide_channel.def,shares,top channels between shards: .*FAIL)
	awk -f tests/faults/renamed_buffers.awk $(TARGET_TOP_DEF) > $(FAULTS_DIR)/renamed_buffers.def
	$(call expect_fault,top hold target,targets-shares TARGET_TOP_DEF=$(FAULTS_DIR)/renamed_buffers.def,top_hold_target,\
	    top hold buffers. release target: .*FAIL)
	$(call expect_fault,scan shift,targets-scan-shard TARGET_SHARD_NETLIST=$(FAULTS_DIR)/scan_enable_low.v \
	    TARGETS_DIR=$(FAULTS_DIR)/scan,scan_shift,chain [0-9]+ FAIL)
	sed -f tests/faults/moved_bump.sed $(TARGET_BUMPS) > $(FAULTS_DIR)/moved_bump.toml
	cmp -s $(TARGET_BUMPS) $(FAULTS_DIR)/moved_bump.toml && { echo "targets-faults: the bump fault matched nothing"; exit 1; } || true
	$(call expect_fault,bump plan,targets-bump-plan TARGET_BUMPS=$(FAULTS_DIR)/moved_bump.toml \
	    TARGETS_DIR=$(FAULTS_DIR)/bump_plan,bump_plan,FAIL bump plan)
	$(call expect_fault,four-state,targets-four-state \
	    FOUR_STATE_RTL="$(filter-out rtl/top/gap_fill.v,$(PUBLISHER_RTL)) $(FAULTS_DIR)/rtl/gap_fill.v" \
	    TARGETS_DIR=$(FAULTS_DIR)/four_state,four_state,gap_ready is unknown)
	awk -f tests/faults/clock_beside_signal.awk $(TARGET_SHARD_DEF) $(TARGET_SHARD_DEF) > $(FAULTS_DIR)/clock_beside_signal.def
	$(call expect_fault,clock spacing,targets-clock-spacing-shard TARGET_SHARD_DEF=$(FAULTS_DIR)/clock_beside_signal.def \
	    TARGETS_DIR=$(FAULTS_DIR)/clock_spacing,clock_spacing,FAIL clock spacing: .* 0\.024 um from .* over the)
	head -n 500000 $(TARGET_SHARD_DEF) > $(FAULTS_DIR)/clock_cut_short.def
	$(call expect_fault,clock spacing input,targets-clock-spacing-shard TARGET_SHARD_DEF=$(FAULTS_DIR)/clock_cut_short.def \
	    TARGETS_DIR=$(FAULTS_DIR)/clock_spacing,clock_spacing_input,FAIL clock spacing: cannot read)
	awk -f tests/faults/dropped_cluster.awk $(TARGET_TOP_DEF) $(TARGET_TOP_DEF) > $(FAULTS_DIR)/dropped_cluster.def
	$(call expect_fault,spares,targets-spares TARGET_TOP_DEF=$(FAULTS_DIR)/dropped_cluster.def,spares,FAIL spare_report: top .* from a complete cluster)
	echo "targets-faults: every check failed on its fault"
