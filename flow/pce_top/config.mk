# ----------------------------------------------------------------------------
# config.mk : ORFS settings of the top level pce_top
# ----------------------------------------------------------------------------
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

TOP_FLOW := $(PROJECT_ROOT)/flow/pce_top

export DESIGN_NAME     = pce_top
export DESIGN_NICKNAME = pce_top

# ============================================================================
# Sources
# ============================================================================
include $(PROJECT_ROOT)/flow/pce_top/sources.mk
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(PCE_TOP_SOURCES))
export SDC_FILE      = $(PROJECT_ROOT)/constraints/pce_top.sdc

# ABC's area script maps for delay on this kit: the loop's 16x16 multipliers
# missed by about 170 ps at global placement with the speed script and by
# under 30 ps with this one, for 14% more cell area.
export ABC_AREA = 1

# The partition is a black box in synthesis. Its abstract joins from the
# floorplan on, so the top synthesizes before the partition is built.
export SYNTH_BLACKBOXES       = pce_part
export SYNTH_CANONICALIZE_TCL = $(TOP_FLOW)/synth_canonicalize.tcl

# ============================================================================
# Partition abstract and memories
# ============================================================================
PCE_PART_LEF  ?= $(PROJECT_ROOT)/build/pce_part/pce_part.lef
PCE_PART_SLOW ?= $(PROJECT_ROOT)/build/pce_part/pce_part_slow.lib
PCE_PART_FAST ?= $(PROJECT_ROOT)/build/pce_part/pce_part_fast.lib
PCE_PART_GDS  ?= $(PROJECT_ROOT)/build/pce_part/final.gds
export PCE_PART_SLOW

TOP_MEMORIES = fakeram_256x128 fakeregfile_64x64
MEMORY_LEFS  = $(foreach memory,$(TOP_MEMORIES),$(FLOW_HOME)/platforms/asap7/lef/$(memory).lef)
MEMORY_LIBS  = $(foreach memory,$(TOP_MEMORIES),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(memory).lib)

export ADDITIONAL_LEFS = $(MEMORY_LEFS) $(wildcard $(PCE_PART_LEF))
export ADDITIONAL_LIBS = $(MEMORY_LIBS)

# Each corner reads its own view of the partition.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(wildcard $(PCE_PART_SLOW))
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(wildcard $(PCE_PART_FAST))

# ============================================================================
# Floorplan
# ============================================================================
# The floorplan hook sets DIE_AREA and CORE_AREA from the partition's LEF
# before initialize_floorplan reads them.
export PRE_FLOORPLAN_TCL   = $(TOP_FLOW)/floorplan.tcl
export FOOTPRINT_TCL       = $(TOP_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL  = $(TOP_FLOW)/post_floorplan.tcl
export PRE_MACRO_PLACE_TCL = $(TOP_FLOW)/partitions.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl
export MACRO_PLACE_HALO    = 2.16 2.16
export MACRO_ROWS_HALO_X   = 2.16
export MACRO_ROWS_HALO_Y   = 2.16
export PDN_TCL             = $(TOP_FLOW)/pdn.tcl

export MAX_ROUTING_LAYER     = M7
export CLOCK_LAYERS          = M6 M7
export MIN_CLK_ROUTING_LAYER = $(firstword $(CLOCK_LAYERS))

# ============================================================================
# Placement
# ============================================================================
export PRE_GLOBAL_PLACE_TCL          = $(TOP_FLOW)/place.tcl
export POST_GLOBAL_PLACE_TCL         = $(TOP_FLOW)/post_global_place.tcl
export PLACE_DENSITY                 = 0.55

# ============================================================================
# Scan
# ============================================================================
# Chains 32 to 38 take the core clock's flops and chain 39 the APB clock's.
# The first stage of a two-flop synchronizer may not end a chain.
export SCAN_GROUPS   = {32 38 clk} {39 39 pclk}
export SCAN_NOT_LAST = *_sync*first_stage*

# ============================================================================
# Clock tree, routing and final stages
# ============================================================================
include $(TOP_FLOW)/layout.mk
