# ============================================================================
# config.mk : tile placement settings
# ============================================================================

export DESIGN_NAME        = icu_tile
export DESIGN_NICKNAME    = icu_tile
export PLATFORM           = asap7

TILE_FLOW                := $(dir $(lastword $(MAKEFILE_LIST)))
COMMON_FLOW              := $(abspath $(TILE_FLOW)/../common)

# ============================================================================
# Libraries and corners
# ============================================================================

export ASAP7_USE_VT       = RVT LVT SLVT
export CORNER             = WC
export CORNERS            = slow fast
export SLOW_LIB_FILES     = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES     = $(BC_NLDM_LIB_FILES)

# ============================================================================
# Floorplan
# ============================================================================

# Outline and keep-out in um, derived in the budget document; the rows fill
# the outline, with no core margin.
export TILE_WIDTH         = 73.44
export TILE_HEIGHT        = 36.72
export KEEPOUT_SIZE       = 10
export DIE_AREA           = 0 0 $(TILE_WIDTH) $(TILE_HEIGHT)
export CORE_AREA          = 0 0 $(TILE_WIDTH) $(TILE_HEIGHT)

export PRE_FLOORPLAN_TCL  = $(COMMON_FLOW)/dont_use.tcl
export FOOTPRINT_TCL      = $(abspath $(TILE_FLOW)/floorplan.tcl)
export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_swap.tcl
export SCAN_ENABLE_PORT   = scan_en_in
export TAPCELL_TCL        = $(COMMON_FLOW)/tapcell.tcl
export PDN_TCL            = $(abspath $(TILE_FLOW)/pdn.tcl)
export POST_PDN_TCL       = $(abspath $(TILE_FLOW)/pins.tcl)

export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M6

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY      = 0.60
export BUFFER_PORTS_ARGS  = -buffer_cell BUFx2_ASAP7_75t_R
export TNS_END_PERCENT    = 100

# Chains are stitched after the first global placement, so that their order
# follows the flops' places.
export POST_GLOBAL_PLACE_TCL = $(abspath $(TILE_FLOW)/scan_stitch.tcl)
export SCAN_CHAINS        = 8
export SCAN_FLOP_PATTERN  = SDFH*
export SCAN_BUFFER_CELL   = BUFx2_ASAP7_75t_R
export SCAN_LOCKUP_CELL   = DLLx1_ASAP7_75t_R

export PRE_REPAIR_TIMING_POST_PLACE_TCL  = $(COMMON_FLOW)/dont_use.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(COMMON_FLOW)/place_report.tcl

# ============================================================================
# Clock tree
# ============================================================================

export LAYER_PARASITICS_FILE = $(COMMON_FLOW)/wire_rc.tcl

# Timing is repaired in the hook, once the port budgets follow the tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL       = $(COMMON_FLOW)/cts_repair.tcl
export FLOW_SDC           = $(abspath $(TILE_FLOW)/../../constraints/tile.sdc)
export HOLD_SLACK_MARGIN  = 10
export SUMMARY_TCL        = $(COMMON_FLOW)/place_report.tcl

# ============================================================================
# Detailed route
# ============================================================================

# Plain fill only, because decap cells placed after routing can break the
# spacing to wires already there.
export FILL_CELLS         = FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R
