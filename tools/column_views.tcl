# ============================================================================
# column_views.tcl : column hand-off views, one corner or mode
# ============================================================================

set views $::env(VIEW_DIR)

foreach lib [concat $::env(VIEW_LIBS) $::env(TILE_LIB)] {
    read_liberty $lib
}
read_db $::env(FINAL_DB)

# Extracted wires reach the timer through a SPEF file, which is also a view
set name [expr {[info exists ::env(VIEW_MODE)] ? "mode_$::env(VIEW_MODE)" : $::env(VIEW_CORNER)}]
set spef $views/icu_column_$name.spef
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Constraints of one mode, or the timing view of one corner
# ----------------------------------------------------------------------------

if {[info exists ::env(VIEW_MODE)]} {
    write_sdc -no_timestamp $views/icu_column_$::env(VIEW_MODE).sdc
    file delete $spef
} else {
    set corner $::env(VIEW_CORNER)
    write_timing_model -library_name icu_column_$corner -cell_name icu_column $views/icu_column_$corner.lib

    # Abstract and netlist, once
    if {$corner eq "slow"} {
        write_abstract_lef -bloat_occupied_layers $views/icu_column_blocked.lef
        write_verilog -remove_cells {TAPCELL* FILLER*} $views/icu_column.v
    }
}
