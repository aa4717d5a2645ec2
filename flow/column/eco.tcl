# ============================================================================
# eco.tcl : last repairs of every mode on the routed column
# ============================================================================

# The routed database is timed in the three sign-off modes at once, each at
# the slow and the fast corner, on extracted wires.
set ::clock_tree_built 1
set slow_libs $::env(SLOW_LIB_FILES)
set fast_libs $::env(FAST_LIB_FILES)

define_process_corner -ext_model_index 0 X
proc extract {} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/5_3_eco.spef
    read_spef $::env(RESULTS_DIR)/5_3_eco.spef
}

# Each mode has its scenes and their extracted wires before its constraints
# are read, because the port budgets' reference register is chosen on them,
# as at sign-off. Chosen on the wires of the routing stage, it sat 13 ps
# early at SS on release 1.3, and the repair read the fetch inputs that much
# kinder than sign-off.
extract
foreach mode {func shift capture} {
    set ::env(ICU_MODE) $mode
    set_mode $mode
    if {$mode ne "func"} {
        define_scene ${mode}_slow -mode $mode -liberty $slow_libs
        define_scene ${mode}_fast -mode $mode -liberty $fast_libs
        read_spef $::env(RESULTS_DIR)/5_3_eco.spef
    }
    read_sdc -mode $mode $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
}
set_mode func
set_dont_use $::env(DONT_USE_CELLS)

proc eco_report {file_name} {
    set report [open $file_name w]
    foreach scene [get_scenes] {
        puts $report [format "%-16s setup %9.1f ps  TNS %10.1f ps  hold %9.1f ps" [get_name $scene] \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
            [worst_slack -min -scene $scene]]
    }
    close $report
}

eco_report $::env(REPORTS_DIR)/eco_before.rpt

# ----------------------------------------------------------------------------
# Spare hold buffers
# ----------------------------------------------------------------------------

# Flat timing reads hold at the tiles' pins a few ps worse than the column's
# own view through the tile models, so the column keeps the tile's 10 ps.
set hold_margin 10
source [file join [file dirname [info script]] ../common/hold_trim.tcl]

global_route -start_incremental
set trimmed [hold_trim::run $hold_margin]
global_route -end_incremental
if {[llength $trimmed] > 0} {
    detailed_route -verbose 1
    extract
    eco_report $::env(REPORTS_DIR)/eco_trimmed.rpt
}
hold_trim::report

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Cells and masters before the repair, so that the nets it touches can be
# routed again
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }

# The delay cells HB1xp67 to HB4xp67 are freed for hold repair alone, as
# after the tree. Options of the router's own for that repair come from the
# tool layer. Hold repair keeps 70 ps of setup slack, so that no hold cell
# lands on the paths that set the setup margin, and sizing then takes back
# what the hold cells cost on paths below 60 ps.
set delay_cells [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
unset_dont_use $delay_cells
set hold_options {}
if {[info exists ::env(ECO_OPTIONS_TCL)]} { source $::env(ECO_OPTIONS_TCL) }
repair_timing -hold -hold_margin $hold_margin -setup_margin 70 {*}$hold_options
set_dont_use $delay_cells
repair_timing -setup -setup_margin 60 -skip_buffering
detailed_placement

set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && $net ni $touched} { lappend touched $net }
    }
}
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -verbose 1

extract
eco_report $::env(REPORTS_DIR)/eco_after.rpt
puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [llength $touched] nets routed again"

# The repair's own reading of the core inputs' worst paths at SS, which
# sign-off's must match
report_checks -scenes slow -through [get_ports {fetch_valid[*] sync_notify}] -path_delay max \
    -group_path_count 40 -endpoint_path_count 1 -format end -digits 1 > $::env(REPORTS_DIR)/eco_inputs.rpt
