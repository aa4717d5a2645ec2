# ============================================================================
# cts_repair.tcl : port budgets on the built tree, spine report, repair
# ============================================================================

# The port budgets count from the registers' mean clock arrival, which
# exists only now, so the constraints are read again.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Spine report
# ----------------------------------------------------------------------------

# Arrival at each tile's clock pin against the base registers' mean. The
# tile's own insertion delay, from its timing view, comes on top of it.
proc spine_report {file_name} {
    set report [open $file_name w]
    foreach corner {slow fast} {
        puts $report [format "%-32s %10.1f" "base mean arrival $corner (ps)" [mean_clock_arrival clk $corner]]
    }
    set pins {}
    foreach pin [get_pins {gen_tile[*].u_tile/clk}] { lappend pins [list [get_full_name $pin] $pin] }
    set lates  {}
    set earlies {}
    foreach item [lsort -dictionary -index 0 $pins] {
        lassign $item name pin
        lappend lates   [get_property $pin arrival_max_rise]
        lappend earlies [get_property $pin arrival_min_rise]
        puts $report [format "%-32s %10.1f %10.1f" "$name late, early (ps)" [lindex $lates end] [lindex $earlies end]]
    }
    foreach kind {late early} values [list $lates $earlies] {
        puts $report [format "%-32s %10.1f" "tile pin spread $kind (ps)" \
            [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
    }
    close $report
}
spine_report $::env(REPORTS_DIR)/clock_spine_cts.rpt

# ----------------------------------------------------------------------------
# Test mode balance
# ----------------------------------------------------------------------------

# The APB tree and the test clock lines are delayed to the core tree's
# time, and the budgets, which follow the APB registers' mean, are read
# once more.
source [file join [file dirname [info script]] clock_balance.tcl]
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Setup and hold
# ----------------------------------------------------------------------------

# The delay cells HB1xp67 to HB4xp67 give about twice the delay of a BUFx2
# for their area. The platform bars every xp cell, and these four are freed
# for hold repair alone, since setup repair would size port buffers down to
# them for their area.
set delay_cells [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]

# Setup repair only sizes here. On placement wires it aims some 15 ps past
# the clock, and once sizing had reached that, its buffering step spent
# 5,092 buffers on the last 0.014 ps.
repair_timing_helper -setup -skip_buffering

# Hold repair keeps 50 ps of setup slack. A fetch input fans out both to
# short paths, which need padding against its 0 ps minimum, and to the long
# paths into the credit counters. Padding the input itself slows the long
# paths too, so the margin moves the cells onto the short branches.
unset_dont_use $delay_cells
repair_timing_helper -hold -setup_margin 50
set_dont_use $delay_cells
detailed_placement
estimate_parasitics -placement
spine_report $::env(REPORTS_DIR)/clock_spine.rpt
