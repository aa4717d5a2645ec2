# ============================================================================
# cts_repair.tcl : port budgets on the built tree, then repair
# ============================================================================

# The port budgets count from the registers' mean clock arrival, which
# exists only now, so the constraints are read again. The reference register
# is chosen on the wires that the repair sees, so they are estimated first.
set ::clock_tree_built 1
estimate_parasitics -placement
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Insertion delay
# ----------------------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/clock_insertion.rpt w]
foreach corner {slow fast} {
    puts $report [format "%-28s %10.1f" "mean insertion $corner (ps)" [mean_clock_arrival clk $corner]]
}
close $report

# ----------------------------------------------------------------------------
# Setup and hold
# ----------------------------------------------------------------------------

# The delay cells HB1xp67 to HB4xp67 give several times the delay of a BUFx2
# of the same area. The platform bars every xp cell to ease pin access, and
# these four are freed for hold repair alone. Setup repair keeps them barred,
# because it would otherwise size port buffers down to them for their area.
set delay_cells [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
repair_timing_helper -setup
unset_dont_use $delay_cells
repair_timing_helper -hold
set_dont_use $delay_cells
detailed_placement
estimate_parasitics -placement

set ::summary_stage cts
source $::env(SUMMARY_TCL)
