# ============================================================================
# column_abstract.tcl : tile abstract and timing view, one corner
# ============================================================================

set corner $::env(VIEW_CORNER)
set views  $::env(VIEW_DIR)

foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(TILE_DB)

# The SDC has no driving cell on the clock port, which would otherwise be
# counted into every arc of the model.
read_sdc $::env(TILE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------

# A tile with its clock tree gives its insertion delay to the model, which
# the column's tree is balanced against.
if {$::env(VIEW_CLOCKS) eq "propagated"} {
    set ::clock_tree_built 1
    set_propagated_clock [all_clocks]
}
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name icu_tile_$corner -cell_name icu_tile $views/icu_tile_$corner.lib

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

if {$::env(VIEW_LEF) eq "1"} {
    write_abstract_lef -bloat_occupied_layers $views/icu_tile.lef
}
