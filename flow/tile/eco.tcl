# ============================================================================
# eco.tcl : last timing repair on the routed tile
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START) $::env(ECO_START_SDC)

set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Parasitics of the routed wires
# ----------------------------------------------------------------------------

# The extraction is read into each corner on its own, as sign-off does.
proc extract_corners {} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/5_4_eco.spef
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

proc report_slack {label} {
    set line "eco: $label"
    foreach corner $::env(CORNERS) {
        append line [format "  %s setup %.1f hold %.1f" $corner \
            [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    }
    puts $line
}

# The budgets' reference register is chosen on the extracted wires, as at
# sign-off. Chosen on the wires of the routing stage, it sat 13 ps early on
# release 1.3's column, and the repair read the fetch inputs that much kinder.
extract_corners
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_slack "routed"

# ----------------------------------------------------------------------------
# Spare hold buffers
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] ../common/hold_trim.tcl]

global_route -start_incremental
set trimmed [hold_trim::run $::env(HOLD_SLACK_MARGIN)]
global_route -end_incremental
if {[llength $trimmed] > 0} {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_trim_drc.rpt -verbose 1
    filler_placement $::env(FILL_CELLS)
    global_connect

    extract_corners
    report_slack "trimmed"
}
hold_trim::report

set setup_short [expr {min([worst_slack -max -corner slow], [worst_slack -max -corner fast]) < 0}]
set hold_short  [expr {min([worst_slack -min -corner slow], [worst_slack -min -corner fast]) < 0}]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

if {$setup_short || $hold_short} {
    # Cells and their places before the repair
    foreach inst [$block getInsts] {
        set before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }

    remove_fillers
    global_route -start_incremental
    repair_timing_helper
    detailed_placement

    # Nets of every new, resized or moved cell lose their wires and are
    # routed again.
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {[info exists before($name)] && $before($name) eq $now} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && $net ni $touched} { lappend touched $net }
        }
    }
    foreach net $touched {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "eco: [llength $touched] nets to route again"

    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
    filler_placement $::env(FILL_CELLS)
    global_connect

    extract_corners
    report_slack "repaired"
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

orfs_write_db  $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
