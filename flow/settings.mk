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
export SHARD_MACRO_HALO := 2.0
export SHARD_STRIP_WIDTH := 14.0
export SHARD_PORT_REGION := 12.0
export SHARD_CORE_MARGIN := 0.54
export SHARD_PIN_LAYER := M4

# Shard taps, within 30 um of every cell
export SHARD_TAP_DISTANCE := 25

# Shard power grid: M1 and M2 rails, M5 and M6 straps, supply pins on M6
export SHARD_STRAP_PITCH := 6.48
export SHARD_M5_WIDTH := 0.216
export SHARD_M6_WIDTH := 0.288

# Shard routing layers
export SHARD_MIN_LAYER := M2
export SHARD_MAX_LAYER := M6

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

# Publisher taps
export PUBLISHER_TAP_DISTANCE := 25

# Publisher power grid: rails, M5 to M7 straps as in the shard, M8 and M9 at half the bump pitch, pins on M9
export PUBLISHER_STRAP_PITCH := 6.48
export PUBLISHER_BUMP_PITCH := 50.0

# Publisher routing layers
export PUBLISHER_MIN_LAYER := M2
export PUBLISHER_MAX_LAYER := M7

# Publisher placement
export PUBLISHER_PLACE_DENSITY := 0.65
export PUBLISHER_SCAN_CHAINS := 4
