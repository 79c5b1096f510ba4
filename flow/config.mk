# =============================================================================
# config.mk : ORFS settings for sandperch_mf on ASAP7
# =============================================================================

FLOW_SCRIPTS := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_ROOT := $(abspath $(FLOW_SCRIPTS)/..)
MACRO_VIEWS  := $(FLOW_HOME)/platforms/asap7

# =============================================================================
# Design
# =============================================================================

export DESIGN_NAME     = sandperch_mf
export DESIGN_NICKNAME = sandperch_mf
export PLATFORM        = asap7

export VERILOG_FILES  ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE        = $(PROJECT_ROOT)/constraints/sandperch_mf_func.sdc

export ADDITIONAL_LEFS = $(MACRO_VIEWS)/lef/fakeram_256x128.lef \
                         $(MACRO_VIEWS)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(MACRO_VIEWS)/lib/NLDM/fakeram_256x128.lib \
                         $(MACRO_VIEWS)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# =============================================================================
# Libraries and corners
# =============================================================================

# LVT comes first, so flops, taps, ties and clock buffers are LVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

# Both corners take the typical-only macro views, derated in the SDC.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# =============================================================================
# Synthesis
# =============================================================================

export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 0
export SYNTH_ARGS             = -noabc
export ADDER_MAP_FILE        :=
export ABC_CLOCK_PERIOD_IN_PS = 1000

# =============================================================================
# Floorplan, macros, pins and power
# =============================================================================

# The outline was fixed at RTL freeze from 52% utilization at 1.6:1: a core
# of 600 rows by 4,805 sites and a margin of eight rows on each side. It is
# given here, so that a netlist that differs from the freeze's cannot change
# it. The utilization stays as the floorplan check's target.
export DIE_AREA                = 0 0 263.79 166.32
export CORE_AREA               = 2.16 2.16 261.63 164.16
export CORE_TARGET_UTILIZATION = 52

export POST_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macro_place.tcl
export IO_CONSTRAINTS      = $(FLOW_SCRIPTS)/pins.tcl
export PDN_TCL             = $(FLOW_SCRIPTS)/pdn.tcl

# The macro keep-out is the band of cut rows around each macro. Instance halos
# are left off, because global placement diverges on them (GPL-0305).
export MACRO_PLACE_HALO   = 2 2
export MACRO_ROWS_HALO_X  = 2
export MACRO_ROWS_HALO_Y  = 2

# Row-table macros west to east. Each facing pair holds one word of both
# halves, so the half select sits in its channel, and the tag words come last,
# nearest the tag filter.
export ROW_TABLE_ORDER = 2 8 3 9 4 10 5 11 0 6 1 7

export MAX_ROUTING_LAYER = M7
export IO_PLACER_H       = M4
export IO_PLACER_V       = M5

# A pin group is packed at the placer's slot pitch, which put the 75 west
# pins within 7 um (run E1). Half a micron spreads each group over its edge
# span, and the port flops behind it with it.
export PLACE_PINS_ARGS   = -min_distance 0.5

# =============================================================================
# Placement
# =============================================================================

export PLACE_DENSITY     = 0.62
export GPL_TIMING_DRIVEN = 1

export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN  = 15
export TNS_END_PERCENT    = 100

# Scan chains are stitched after the first placement, so that the pin placer
# and the timing-driven placement see them.
export SCAN_CHAINS                   = 8
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl

# Port flops are placed at their pins once the pins are placed, ahead of
# the timing-driven placement.
export PRE_GLOBAL_PLACE_TCL  = $(FLOW_SCRIPTS)/port_registers.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/connect_supplies.tcl
export POST_RESIZE_TCL       = $(FLOW_SCRIPTS)/connect_supplies.tcl

# =============================================================================
# Stages after placement
# =============================================================================
# Kept in a file of their own, so that a change there leaves the stamps of the
# earlier stages alone.

include $(FLOW_SCRIPTS)/config_backend.mk
