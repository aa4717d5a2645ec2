# ============================================================================
# delay_cells.tcl : hold need of delay cells under other names
# ============================================================================

foreach name {DELAY_LEVEL DELAY_MODE DELAY_CORNER DELAY_LIBS DELAY_NETLIST DELAY_SPEF DELAY_SDC DELAY_HOLD_NAME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "ERROR $name is not set"
        puts "delay_cells: FAIL, the check could not run"
        exit 1
    }
}
set level  $::env(DELAY_LEVEL)
set tops   [dict create tile icu_tile column icu_column]

proc need {path} {
    if {![file readable $path]} { error "cannot read $path" }
    return $path
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

if {[catch {
    if {![dict exists $tops $level]} { error "DELAY_LEVEL must be tile or column, not $level" }
    foreach lib $::env(DELAY_LIBS) { read_liberty [need $lib] }
    read_verilog [need $::env(DELAY_NETLIST)]
    link_design [dict get $tops $level]
    read_spef [need $::env(DELAY_SPEF)]
    set ::clock_tree_built 1
    set ::env(ICU_MODE) $::env(DELAY_MODE)
    read_sdc [need $::env(DELAY_SDC)]
    set_propagated_clock [all_clocks]
    read_spef $::env(DELAY_SPEF)
} message]} {
    puts "ERROR $message"
    puts "delay_cells: FAIL, the check could not run"
    exit 1
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# Every delay cell that hold repair did not name is swapped for the BUFx2 of
# its flavour, and hold is timed again on the same parasitics. A cell whose
# output then misses hold, or keeps less than the repair's margin, needs its
# delay.
set cells {}
foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {[regexp {^HB[1-4]xp67_ASAP7_75t_} $master] && ![regexp $::env(DELAY_HOLD_NAME) [get_full_name $inst]]} {
        lappend cells [list $inst [regsub {^HB[1-4]xp67} $master BUFx2]]
    }
}
set before [worst_slack -min]
foreach item $cells { replace_cell {*}$item }
set after [worst_slack -min]

set missing 0
set tight   0
foreach item $cells {
    set slack [get_property [get_pins -of_objects [lindex $item 0] -filter "direction==output"] slack_min]
    if {$slack eq "" || $slack eq "INF"} continue
    if {$slack < 0} { incr missing }
    if {$slack < 10} { incr tight }
}

puts [format "INFO  %s %s %s: %d delay cells under other names swapped for BUFx2" \
    $level $::env(DELAY_MODE) $::env(DELAY_CORNER) [llength $cells]]
puts [format "RESULT worst hold %+.1f ps, %+.1f ps with BUFx2; %d cells miss hold at their output, %d keep under 10 ps" \
    $before $after $missing $tight]
exit 0
