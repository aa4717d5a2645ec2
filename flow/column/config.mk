# ============================================================================
# config.mk : column placement settings
# ============================================================================

export DESIGN_NAME        = icu_column
export DESIGN_NICKNAME    = icu_column
export PLATFORM           = asap7

COLUMN_FLOW              := $(dir $(lastword $(MAKEFILE_LIST)))
COMMON_FLOW              := $(abspath $(COLUMN_FLOW)/../common)

# ============================================================================
# Libraries and corners
# ============================================================================

# TILE_LEF, TILE_LIB_SLOW and TILE_LIB_FAST are the tile's abstract and its
# timing views, TILE_GDS its layout once it is routed.
export ASAP7_USE_VT       = RVT LVT SLVT
export CORNER             = WC
export CORNERS            = slow fast
export ADDITIONAL_LEFS    = $(TILE_LEF)
export ADDITIONAL_LIBS    = $(TILE_LIB_SLOW)
export SLOW_LIB_FILES     = $(WC_NLDM_LIB_FILES) $(TILE_LIB_SLOW)
export FAST_LIB_FILES     = $(BC_NLDM_LIB_FILES) $(TILE_LIB_FAST)

# ============================================================================
# Floorplan
# ============================================================================

# DIE_AREA and CORE_AREA come from the tile outline (outline.tcl), with no
# core margin, so that rows fill the die. The tiles are placed by script,
# and the macro halo is the one the script gives them.
export FOOTPRINT_TCL      = $(abspath $(COLUMN_FLOW)/floorplan.tcl)
export MACRO_PLACE_HALO   = 0.486 0.27
export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_swap.tcl
export SCAN_ENABLE_PORT   = scan_en
export TAPCELL_TCL        = $(abspath $(COLUMN_FLOW)/tapcell.tcl)
export PDN_TCL            = $(abspath $(COLUMN_FLOW)/pdn.tcl)
export POST_PDN_TCL       = $(abspath $(COLUMN_FLOW)/pins.tcl)

export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY      = 0.60

# Timing-driven placement would resize and rebuffer the port buffers that the
# strips hold, so the base is placed for wire length and repaired after.
export GPL_TIMING_DRIVEN  = 0
export BUFFER_PORTS_ARGS  = -buffer_cell BUFx2_ASAP7_75t_R
export TNS_END_PERCENT    = 100

# ============================================================================
# Hooks
# ============================================================================

export PRE_FLOORPLAN_TCL                  = $(COMMON_FLOW)/dont_use.tcl
export PRE_GLOBAL_PLACE_SKIP_IO_TCL       = $(abspath $(COLUMN_FLOW)/channels.tcl)
export POST_GLOBAL_PLACE_TCL              = $(abspath $(COLUMN_FLOW)/global_place.tcl)
export PRE_REPAIR_TIMING_POST_PLACE_TCL   = $(COMMON_FLOW)/dont_use.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL  = $(abspath $(COLUMN_FLOW)/place_report.tcl)

# ============================================================================
# Scan
# ============================================================================

# The base's flops are stitched after the first global placement, into one
# segment before tile 0's up chain and one after its down chain, per chain.
export SCAN_CHAINS        = 8
export SCAN_FLOP_PATTERN  = SDFH*

# ============================================================================
# Later stages
# ============================================================================

include $(COLUMN_FLOW)/route.mk
