# ============================================================================
# cts_repair.tcl : port budgets on the built tree, spine report, repair
# ============================================================================

# The port budgets count from the registers' mean clock arrival, which
# exists only now, so the constraints are read again. The reference register
# is chosen on the wires that the repair sees, so they are estimated first.
set ::clock_tree_built 1
estimate_parasitics -placement
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Spine report
# ----------------------------------------------------------------------------

# Mean arrival in ps of the given pins' rising clk edge at one corner,
# midway between early and late
proc corner_mean {pins corner} {
    set values {}
    foreach pin $pins {
        with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
        set at [string first "(clk ^) r " $text]
        if {$at < 0 || [scan [string range $text [expr {$at + 10}] end] %f:%f early late] != 2} {
            error "spine report: no arrival of clk at [get_full_name $pin], $corner"
        }
        lappend values [expr {($early + $late) / 2}]
    }
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# The base registers that launch into tile 0: its issue registers and the
# chain-end latches
proc tile0_launchers {} {
    set inputs [get_pins -filter "direction == input" {gen_tile[0].u_tile/*}]
    set clock_pins {}
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
        if {[get_property $start is_port]} continue
        set clock_pin [get_pins -quiet "[get_full_name [get_cells -of_objects $start]]/CLK"]
        if {$clock_pin ne ""} { lappend clock_pins $clock_pin }
    }
    if {![llength $clock_pins]} { error "spine report: no base register launches into tile 0" }
    return $clock_pins
}

# The tile's own insertion delay at each corner, as its routed views give it
proc tile_insertion {corner} {
    set name TILE_INSERTION_$corner
    if {![info exists ::env($name)] || ![file readable $::env($name)]} { return "" }
    set file [open $::env($name)]
    set value [string trim [read $file]]
    close $file
    if {![string is double -strict $value]} { error "spine report: $::env($name) holds no delay" }
    return $value
}

proc spine_report {file_name} {
    set report    [open $file_name w]
    set launchers [tile0_launchers]
    set tiles     [lsort -dictionary [lmap pin [get_pins {gen_tile[*].u_tile/clk}] { get_full_name $pin }]]
    foreach corner {slow fast} {
        set insertion [tile_insertion $corner]
        set base [corner_mean $launchers $corner]
        puts $report "corner $corner"
        puts $report [format "  %-34s %8.1f" "base mean, all registers" [mean_clock_arrival clk $corner]]
        puts $report [format "  %-34s %8.1f  (%d registers)" "base mean, launching into tile 0" $base [llength $launchers]]
        if {$insertion eq ""} {
            puts $report "  tile insertion                     not given, routed tile views missing"
        } else {
            puts $report [format "  %-34s %8.1f" "tile insertion" $insertion]
        }
        puts $report [format "  %-24s %8s %8s %8s" tile pin registers offset]
        foreach name $tiles {
            set pin [corner_mean [get_pins $name] $corner]
            if {$insertion eq ""} {
                puts $report [format "  %-24s %8.1f" [lindex [split $name /] 0] $pin]
            } else {
                set registers [expr {$pin + $insertion}]
                puts $report [format "  %-24s %8.1f %8.1f %+8.1f" [lindex [split $name /] 0] $pin $registers [expr {$registers - $base}]]
            }
        }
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
