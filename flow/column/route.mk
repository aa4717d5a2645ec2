# ============================================================================
# route.mk : column clock tree, routing and finish settings
# ============================================================================

# ============================================================================
# Clock tree
# ============================================================================

# The spine to the tiles and the test clock lines are drawn by script and
# held, and the tree builder balances the base's registers against them.
export PRE_CTS_TCL            = $(abspath $(COLUMN_FLOW)/clock_spine.tcl)
export LAYER_PARASITICS_FILE  = $(COMMON_FLOW)/wire_rc.tcl

# Skew within the base is bounded, because its port registers must stay
# near the mean arrival and every picosecond of it costs hold buffers.
export CTS_ARGS               = -max_skew 25 -may_skew 0 -useful_skew 0

# Timing is repaired in the hook, once the port budgets follow the tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(abspath $(COLUMN_FLOW)/cts_repair.tcl)
export FLOW_SDC               = $(abspath $(COLUMN_FLOW)/../../constraints/column.sdc)
export HOLD_SLACK_MARGIN      = 5

# ============================================================================
# Global route
# ============================================================================

export MIN_CLK_ROUTING_LAYER  = M4

# Setup and hold are repaired once more only on the routed database, on
# extracted wires. The repair on global routes padded hold at 2,007 more
# ends, which took hold buffers over 8% of the cell area.
export SKIP_INCREMENTAL_REPAIR = 1

# ============================================================================
# Detailed route
# ============================================================================

# The last misses of every mode are repaired on the routed database before
# the rows are filled. Plain fill only, because decap cells placed after
# routing can break the spacing to wires already there.
export PRE_FILLCELL_TCL       = $(abspath $(COLUMN_FLOW)/eco.tcl)
export FILL_CELLS             = FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R

# ============================================================================
# Finish
# ============================================================================

# The static drop is judged at sign-off from the bump pads, so the final
# report leaves it out.
export PWR_NETS_VOLTAGES      =
export GND_NETS_VOLTAGES      =
export ADDITIONAL_GDS         = $(TILE_GDS)
export GDS_ALLOW_EMPTY        = $(if $(TILE_GDS),,icu_tile)
