# Layout settings by stage

# Platform
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export TRACKS_TCL := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export RC_TCL := $(PLATFORM_DIR)/setRC.tcl
export SITE := asap7sc7p5t
export TAP_CELL := TAPCELL_ASAP7_75t_R

# Slow corner libraries, LVT first as in synthesis
SS_GROUPS := SEQ INVBUF SIMPLE AO OA
export SLOW_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,$(SS_GROUPS),\
    $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))

# Libraries of each corner from the clock tree on, as sign-off reads them
LIB_RELEASES := SEQ:220123 INVBUF:220122 SIMPLE:211120 AO:211120 OA:211120
lib_group = $(word 1,$(subst :, ,$(1)))
lib_date = $(word 2,$(subst :, ,$(1)))
corner_libs = $(foreach vt,LVT RVT SLVT,$(foreach release,$(LIB_RELEASES),\
    $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(call lib_group,$(release))_$(vt)_$(1)_nldm_$(call lib_date,$(release)).lib*)))
export SS_LIBS := $(call corner_libs,SS)
export TT_LIBS := $(call corner_libs,TT)
export FF_LIBS := $(call corner_libs,FF)
export EXTRACTION_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

# Core clock's functional period, in ps: the layout closes at the 1.1 GHz grade, and the 1.0 GHz grade is signed
# off on the same layout
export CORE_PERIOD_PS ?= 909

# Weak sizes that placement repair must not use
export DONT_USE := *x1p*_ASAP7* *xp*_ASAP7*

# Thread count of every layout run
export LAYOUT_THREADS ?= 8

# Shard netlist and constraints
SHARD_NETLIST ?= build/synth/shard/synth.v
SHARD_SDC ?= constraints/shard.sdc
SHARD_MACROS := fakeram_256x64 fakeram_256x128

# Shard floorplan
# Utilization is standard-cell area, with every flop counted as its scan twin, over the core outside the macros
# and their halos. The strips lie between the facing pin edges of each bank pair, and the port region between the
# level tables' pin edge and the port edge.
export SHARD_UTILIZATION := 0.56
# Rows of the core, pinned to release 1.2's outline (124.7 x 132.8 um), which the RTL freeze's netlist set at 56%.
# Release 1.3's netlist with spares asks for 490 at 56%, which would take the top past its die-area goal.
export SHARD_CORE_ROWS := 488
export SHARD_MACRO_HALO := 2.0
export SHARD_STRIP_WIDTH := 14.0
export SHARD_PORT_REGION := 12.0
export SHARD_CORE_MARGIN := 0.54
export SHARD_PIN_LAYER := M4
# Ports where release 1.2 placed them (make pin-plan), not derived again from the netlist
export SHARD_PIN_PLAN := flow/shard/pins.tcl

# Shard taps, within 30 um of every cell
export SHARD_TAP_DISTANCE := 25

# Shard power grid: M1 and M2 rails, M5 and M6 straps, supply pins on M6
# At 6.48 um the 10 um rows of the strips between facing banks had one M5 strap, and a clock root buffer at a row's
# end read 1.013% of static drop on VDD at 1.1 GHz against the shard's 1%. At 4.32 um the worst drop was 0.45%.
export SHARD_STRAP_PITCH := 4.32
export SHARD_M5_WIDTH := 0.216
export SHARD_M6_WIDTH := 0.288

# Shard routing layers
export SHARD_MIN_LAYER := M2
export SHARD_MAX_LAYER := M6

# Spare cells for a later fix in metal layers only, in clusters over each level's logic
# The mix follows the cells of release 1.2's ECO cones: a third inverters, the commonest AND, OR, AO, OA and OAI
# gates, and a scan flop. The flop is RVT from the start, since repair would swap an LVT one, which cannot be held.
# One tie cell feeds every input of its cluster. Clusters reach 27 um, which leaves 3 um of the 30 um for
# legalization and later buffers.
export SPARE_MIX := INVx1_ASAP7_75t_R:4 AND2x2_ASAP7_75t_R:2 OR2x2_ASAP7_75t_R:2 AO32x1_ASAP7_75t_R:1 \
    OA331x1_ASAP7_75t_R:1 OAI22x1_ASAP7_75t_R:1 SDFHx1_ASAP7_75t_R:1
export SPARE_TIE := TIELOx1_ASAP7_75t_R
export SPARE_REACH := 27
export SHARD_SPARE_PITCH := 24
# The spine's width
export PUBLISHER_SPARE_PITCH := 40

# Shard placement
export SHARD_PLACE_DENSITY := 0.68
export SHARD_SCAN_CHAINS := 4

# Publisher netlist, constraints and the shard's views
PUBLISHER_NETLIST ?= build/synth/publisher/synth.v
PUBLISHER_SDC ?= constraints/publisher.sdc
PUBLISHER_MACROS := fakeram7_256x256

# Publisher floorplan
# The height follows from two shards and the channel, the width from the 4:3 outline.
export PUBLISHER_SPINE_WIDTH := 40.0
export PUBLISHER_CHANNEL := 10.0
export PUBLISHER_MACRO_HALO := 2.0
export PUBLISHER_CORE_MARGIN := 1.08
# Ports where release 1.2 placed them (make pin-plan), not derived again from the netlist
export PUBLISHER_PIN_PLAN := flow/publisher/pins.tcl

# Publisher taps
export PUBLISHER_TAP_DISTANCE := 25

# Publisher power grid: rails, M5 to M7 straps as in the shard, pins on M9
# M8 and M9 carry only supply, at the kit's widest strap of 2 um with a strap of each net every 8 um, so that a
# 16 um bump pad covers two straps of its net each way. Two M7 pairs 2.16 um apart feed the middle of each shard.
export PUBLISHER_STRAP_PITCH := 6.48
export PUBLISHER_SUPPLY_PITCH := 8.0
export PUBLISHER_SUPPLY_WIDTH := 2.0
export PUBLISHER_FEED_PITCH := 2.16
export PUBLISHER_FEED_PAIRS := 2

# Publisher routing layers
export PUBLISHER_MIN_LAYER := M2
export PUBLISHER_MAX_LAYER := M7

# Publisher placement
export PUBLISHER_PLACE_DENSITY := 0.65
export PUBLISHER_SCAN_CHAINS := 4

# Publisher slot selection, kept in a box in the east half of the spine
# The box stands this far from the spine's middle and from the boundary register column at its east side, and
# reaches above and below the channels, since the selected beat leaves through the east channel.
export PUBLISHER_SELECT_INSET := 5.0
export PUBLISHER_SELECT_REACH := 20.0

# Shard clock tree
# Clock buffers come from the LVT library, like the flops. The SRAM clock pins are sinks of the register tree.
export SHARD_CLOCK_BUFFERS := BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export SHARD_CLOCK_ROOT_BUFFER := BUFx16f_ASAP7_75t_L
export SHARD_CLOCK_MAX_SKEW := 25
export SHARD_CLOCK_MAX_SLEW := 50
export SHARD_CLOCK_LAYERS := M5-M6
export SHARD_CLOCK_WIRE_LAYER := M5

# Shard clock wire rule: double spacing at the least width, on every clock net
# The width tables of M5 and M6 allow no double width, and their next widths (0.12 and 0.16 um) spread the
# extracted register arrivals over 37 ps.
export SHARD_CLOCK_SPACING := M5 0.048 M6 0.064

# Shard timing repair, in ps
# Hold repair pads only the ends that miss its margin, which keeps the buffer count near its least. After
# routing only ends that miss on extracted wires are repaired.
export SHARD_SETUP_MARGIN := 10
export SHARD_HOLD_MARGIN := 2
# Sign-off read the shard's hold at FF 3.3 ps worse than the router (-0.2 ps on a scan input of the event queue
# against +3.1 ps), so routed ends are repaired to 6 ps.
export SHARD_ECO_HOLD_MARGIN := 6
export SHARD_HOLD_BUFFER_PERCENT := 10
# Paths under this setup slack after the routed repair get SLVT twins of their cells
export SHARD_SPEEDUP_MARGIN := 30

# Shard routing
export SHARD_ROUTING_ADJUSTMENT := 0.25

# Cell layouts, streamed with the router's DEF by a Python that has KLayout's module
export CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export GDS_PYTHON := $(or $(PYTHON_EXE),python3)

# Shard fill
# Filler cells of each threshold voltage alone, because decap cells placed after routing can break spacing to
# the wires.
export SHARD_FILL_CELLS := $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# Publisher clock tree
# The trunk climbs the spine in steps of at most 70 um and every chain repeats its wire each 40 um. A chain's
# delay buffers mix two cells until its group lies within the tolerances of its target at SS and at FF, and its
# last delay buffer and tap driver are then sized among the trim cells. The boundary registers toward a shard are
# clocked 26 ps after that shard's own registers and those from a shard 20 ps before them, and the gap-fill macros
# 10 ps ahead of the top's registers. Clock wires on M5 to M7 get double spacing at the least width, since the
# width tables of these layers allow no double width.
# The tap trees, the trim cells and the clock gates are SLVT and the repeaters LVT BUFx12f, which shrink from SS
# to FF by 1.55 to 1.77 against 1.6 in the shard's tree. With LVT trees and the netlist's RVT gates (1.74 to 2.17)
# the launch groups came in up to 28 ps early at FF, and no mix of delay cells could make that up.
export PUBLISHER_CLOCK_ROOT_BUFFER := BUFx16f_ASAP7_75t_L
export PUBLISHER_CLOCK_TAP_BUFFER := BUFx12f_ASAP7_75t_L
export PUBLISHER_CLOCK_BUFFERS := BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export PUBLISHER_CLOCK_TRIM_CELLS := BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL \
    BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export PUBLISHER_CLOCK_GATE_CELL := ICGx4_ASAP7_75t_SL
# Delay cells of the chains, the first shrinking less from SS to FF than the shard's tree and the second more,
# with the ratios that steer the tuning and their SS delays in a chain, in ps
export PUBLISHER_CLOCK_DELAY_CELLS := BUFx12f_ASAP7_75t_SL BUFx4_ASAP7_75t_R
export PUBLISHER_CLOCK_DELAY_RATIOS := 1.52 1.91
export PUBLISHER_CLOCK_DELAY_STEPS := 15 34
export PUBLISHER_CLOCK_DELAY_STEP := 20
export PUBLISHER_CLOCK_TRUNK_STEP := 70
export PUBLISHER_CLOCK_REPEATER_STEP := 40
export PUBLISHER_CLOCK_PIN_GAP := 3
export PUBLISHER_CLOCK_MAX_SKEW := 15
export PUBLISHER_CLOCK_MAX_SLEW := 50
export PUBLISHER_CLOCK_TOLERANCE := 3
export PUBLISHER_CLOCK_FAST_TOLERANCE := 4
export PUBLISHER_CLOCK_TUNE_ROUNDS := 8
export PUBLISHER_CLOCK_LAYERS := M5-M7
# The launch registers toward a shard aim 26 ps late, so that they still arrive the 20 ps after the shard's
# registers that its input hold budget counts on. At FF a launch chain of slow-shrinking delay cells alone came in
# up to 5.4 ps early. Aimed at 20 ps, a launch group came in 3 ps early at SS and left 18.5 ps at FF, against the
# budget's 20 ps.
# The centre branch's chains time about 7 ps faster once routed than on the tree stage's estimates, at SS and FF
export PUBLISHER_CLOCK_CENTRE_AIM := 6
# Tolerances of the trim on the routed wires, at SS for the boundary groups and at both corners for the rest, which
# keep 2 and 4 ps of the clock plan's 6 and 12 ps for the repairs that follow
export PUBLISHER_CLOCK_ROUTED_BOUNDARY_TOLERANCE := 4
export PUBLISHER_CLOCK_ROUTED_TOLERANCE := 8
export PUBLISHER_LAUNCH_OFFSET := 26
export PUBLISHER_CAPTURE_OFFSET := 20
export PUBLISHER_MACRO_LEAD := 10

# Slew at the shard clock pins, at which the shard's insertion delay is read from its view
export PUBLISHER_SHARD_PIN_SLEW := 20

# Publisher repair after the tree and after routing, hold buffers within 9.5% of the cell area
# Slew repair on the extracted wires keeps 10% of each limit in hand. Hold repair on them aims 5 ps further than
# at the tree, since sign-off read fast-corner hold on the repaired layout about 6 ps worse than the router did.
export PUBLISHER_SETUP_MARGIN := 10
# Setup repair on the extracted wires aims further, since routing its new buffers and sized cells again took up to
# 25 ps from the long paths from the slot selection through the east channel to the egress registers (+10.0 ps
# after the repair, -14.9 ps on the routed wires).
export PUBLISHER_ECO_SETUP_MARGIN := 35
export PUBLISHER_SLEW_MARGIN := 10
export PUBLISHER_HOLD_MARGIN := 10
export PUBLISHER_ECO_HOLD_MARGIN := 15
export PUBLISHER_HOLD_BUFFER_PERCENT := 9.5
# Hold repair at the top may use the delay cells, which the weak sizes' bar keeps from every other repair. At FF, with
# a slew of 10 ps into 1.44 fF, HB4xp67 gives 42 ps in 0.102 um2 and BUFx2 14 ps in 0.073 um2, so the same padding
# takes about half the area.
export PUBLISHER_HOLD_CELLS := HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
# Hold repair keeps 40 ps of setup slack on the paths that it pads. Without it, three hold buffers on the gap-fill
# request register's output left 110 ps of padding on a setup path, which missed by 27.9 ps once routed.
export PUBLISHER_HOLD_SETUP_GUARD := 40
# Paths under this setup slack after the routed repair get SLVT twins of their cells
export PUBLISHER_SPEEDUP_MARGIN := 40

# Publisher routing
# Global routing goes on with overflow, so that detailed routing shows the faults that the channels leave.
export PUBLISHER_ALLOW_CONGESTION := 1
export PUBLISHER_ROUTE_TIME_LIMIT := 2400

# Publisher fill: filler cells alone, as in the shard
export PUBLISHER_FILL_CELLS := $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
