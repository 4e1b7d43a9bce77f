export DESIGN_NAME     = barometer_uge
export DESIGN_NICKNAME = barometer_uge
export PLATFORM        = asap7

export FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# DESIGN
# The package goes first because every unit imports it.
RTL_FILES = $(PROJECT_DIR)/rtl/uge_pkg.sv \
            $(filter-out %/uge_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export VERILOG_FILES ?= $(RTL_FILES)

# SDC_FILE and BLOCK_SDC_FILE come from timing.mk. Both are read again after
# global placement to find objects that match nothing.
export FLOW_SDC_FILES ?= $(sort $(SDC_FILE) $(BLOCK_SDC_FILE))

export ADDITIONAL_LEFS += $(PLATFORM_HOME)/asap7/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS += $(PLATFORM_HOME)/asap7/lib/NLDM/fakeram_256x128.lib

# FLOORPLAN
# The outline is frozen with the RTL: A_STD is the synthesized standard-cell area
# after scan replacement (um2) at freeze. Left empty, the floorplan script sizes
# the L from the netlist at hand.
export A_STD ?= 7641.7
export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/scripts/floorplan.tcl
export FOOTPRINT_TCL       = $(FLOW_DIR)/scripts/pins.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scripts/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/macro_place.tcl
export PDN_TCL             = $(FLOW_DIR)/scripts/pdn.tcl

export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
# The L is 46% full with the macros counted, and the channels take no logic,
# so the cells cover about 40% of the free rows. A target density of 0.50
# spreads them over most of the lower part and the center rather than packing
# the center, whose routing sets the floorplan.
export PLACE_DENSITY = 0.50
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/post_global_place.tcl

# TIMING
export PRE_CTS_TCL  = $(FLOW_DIR)/scripts/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/scripts/post_cts.tcl

TIMING_MK ?= $(FLOW_DIR)/timing.mk
include $(TIMING_MK)
