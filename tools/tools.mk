# Tool command lines

# Tools
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck
OPENROAD := openroad
PYTHON := python3

# Thread counts and budgets
SYNTH_THREADS ?= 8
EQUIV_THREADS ?= 8
EQUIV_BUDGET_S ?= 1800

# Slow-corner libraries, LVT first so that it sets the units, macros last
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SS_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
    $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
SHARD_MACRO_LIBS := $(ASAP7_LIB_DIR)/fakeram_256x64.lib $(ASAP7_LIB_DIR)/fakeram_256x128.lib

# Sources
COMMON_RTL := $(sort $(wildcard rtl/common/*.v))
SHARD_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/shard/*.v))
PUBLISHER_RTL := $(SHARD_RTL) $(sort $(wildcard rtl/top/*.v))

# Synthesize the shard alone
build/synth/shard/synth.v: tools/synth.tcl constraints/shard.sdc $(SHARD_RTL)
	mkdir -p $(@D)
	$(SYNTH) tools/synth.tcl -top shard -out $(@D) -sdc constraints/shard.sdc -threads $(SYNTH_THREADS) \
	    $(SHARD_RTL) 2>&1 | tee $(@D)/synth.log

# Synthesize the publisher over the shard's slow view, which make builds first
# The view is a prerequisite, not looked for when make starts, so that one make call from a clean checkout gives
# the same netlist as make signoff, whose steps run one make call each.
SHARD_VIEW_SLOW ?= build/pnr/shard/shard_slow.lib
PUBLISHER_SHARD := -view $(SHARD_VIEW_SLOW)

build/synth/publisher/synth.v: tools/synth.tcl constraints/publisher.sdc $(PUBLISHER_RTL) $(SHARD_VIEW_SLOW)
	mkdir -p $(@D)
	$(SYNTH) tools/synth.tcl -top publisher -out $(@D) -sdc constraints/publisher.sdc $(PUBLISHER_SHARD) \
	    -threads $(SYNTH_THREADS) $(PUBLISHER_RTL) 2>&1 | tee $(@D)/synth.log

# Synthesize a top from other sources with the same script and settings (release 1.2's patched copy)
# synthesize_top: output folder, sources
define synthesize_top
	mkdir -p $(1)
	$(SYNTH) tools/synth.tcl -top publisher -out $(1) -sdc constraints/publisher.sdc $(PUBLISHER_SHARD) \
	    -threads $(SYNTH_THREADS) $(2) 2>&1 | tee $(1)/synth.log
endef

# Prove a shard netlist equal to the RTL, with scan held off and the scan outputs taken off both
# eqcheck refuses paths through a link and inputs in its own folder, so it runs in the real build folder
# with its inputs one folder below.
EQUIV_NETLIST ?= build/synth/shard/synth.v
comma := ,
empty :=
space := $(empty) $(empty)
EQUIV_LIBERTY := $(subst $(space),$(comma)$(space),$(foreach lib,$(SS_LIBS) $(SHARD_MACRO_LIBS),'$(lib)'))

.PHONY: equiv-shard
equiv-shard: $(EQUIV_NETLIST) build/synth/shard/synth.v tools/eqcheck/shard.job tools/eqcheck/remove_output.py
	run=$$(realpath build)/equiv/shard; \
	rm -rf $$run; mkdir -p $$run/in; \
	echo "equiv-shard: reference from the RTL"; \
	$(SYNTH) ref --top shard $(addprefix --lib ,$(SS_LIBS) $(SHARD_MACRO_LIBS)) --remove-port scan_out \
	    --findings $$run/in/ref.findings -o $$run/in/ref.v $(SHARD_RTL) > $$run/ref.log 2>&1; \
	echo "equiv-shard: candidate $(EQUIV_NETLIST)"; \
	$(PYTHON) tools/eqcheck/remove_output.py --top shard --port scan_out $(EQUIV_NETLIST) $$run/in/net.v; \
	cp -r build/synth/shard/stages $$run/in/stages; \
	sed -e "s|@LIBERTY_FILES@|$(EQUIV_LIBERTY)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
	    -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" tools/eqcheck/shard.job > $$run/job.yaml; \
	echo "equiv-shard: proving in $$run"; \
	cd $$run; status=0; $(EQUIV) --config job.yaml > run.log 2>&1 || status=$$?; \
	grep -h "Verdict" run.log || tail -n 5 run.log; \
	echo "equiv-shard: $(EQUIV) exit $$status, only 0 passes"; \
	exit $$status

# Router hooks for the layout stages
export LAYOUT_HOOKS := $(abspath tools/layout_hooks.tcl)

# Simulator hook for the project's own checks: simulate.sh [--netlist] [--threads N] FILE_LIST TOP
SIMULATE = sh tools/simulate.sh --threads $(TARGETS_THREADS)
