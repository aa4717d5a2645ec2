# ============================================================================
# views.tcl : tile timing views of one corner or constraints of one mode
# ============================================================================

set views $::env(VIEW_DIR)

foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# Constraints of one mode
# ----------------------------------------------------------------------------

if {[info exists ::env(VIEW_MODE)]} {
    read_spef $::env(VIEW_SPEF)
    set ::env(ICU_MODE) [lindex [split $::env(VIEW_MODE) _] 0]
    source $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $views/icu_tile_$::env(VIEW_MODE).sdc
    exit
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

set corner $::env(VIEW_CORNER)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/icu_tile_$corner.spef
read_spef $views/icu_tile_$corner.spef

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# The model is written from the flow's constraints, with scan enable and
# test mode free so that it holds the arcs of every mode. Driving cells are
# left out, because the model would count the clock port's driver into
# every arc.
rename set_driving_cell set_driving_cell_of_sdc
proc set_driving_cell {args} {}
set ::env(ICU_MODE) flow
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set latency [open $views/icu_tile_$corner.insertion w]
puts $latency [format "%.1f" [mean_clock_arrival clk]]
close $latency

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name icu_tile_$corner -cell_name icu_tile $views/icu_tile_$corner.lib

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

if {$::env(VIEW_LEF) eq "1"} {
    write_abstract_lef -bloat_occupied_layers $views/icu_tile.lef
}
