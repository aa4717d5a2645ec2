# ============================================================================
# flat_timing.tcl : column timed flat through its tiles, one corner and mode
# ============================================================================

set skew_limit_ps 20.0

foreach name {FLAT_CORNER FLAT_MODE FLAT_LIBS FLAT_TILE_NETLIST FLAT_COLUMN_NETLIST
              FLAT_TILE_SPEF FLAT_COLUMN_SPEF FLAT_SDC FLAT_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "ERROR $name is not set"
        puts "flat_timing: FAIL, the check could not run"
        exit 1
    }
}
set corner $::env(FLAT_CORNER)
set mode   $::env(FLAT_MODE)

proc need {path} {
    if {![file readable $path]} { error "cannot read $path" }
    return $path
}

proc ps {value} { format %.1f $value }

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

proc read_design {} {
    foreach lib $::env(FLAT_LIBS) { read_liberty [need $lib] }
    read_verilog [need $::env(FLAT_TILE_NETLIST)]
    read_verilog [need $::env(FLAT_COLUMN_NETLIST)]
    link_design icu_column

    set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == icu_tile" *] { get_full_name $cell }]]
    if {[llength $tiles] != 8} { error "the column links [llength $tiles] tiles, not 8" }

    # Each tile's parasitics go under its instance.
    read_spef [need $::env(FLAT_COLUMN_SPEF)]
    foreach tile $tiles {
        read_spef -path $tile [need $::env(FLAT_TILE_SPEF)]
    }

    # The constraints give propagated clocks once the tree is built.
    set ::clock_tree_built 1
    set ::env(ICU_MODE) $::env(FLAT_MODE)
    read_sdc [need $::env(FLAT_SDC)]
    set_propagated_clock [all_clocks]
    return $tiles
}

# ----------------------------------------------------------------------------
# Clock arrival at the tiles' registers
# ----------------------------------------------------------------------------

# Mean of the early and late arrival at each register, then the mean over
# the registers of each tile, as the budgets count it.
proc tile_arrivals {tiles} {
    set arrivals [dict create]
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        set slash [string first / $name]
        set owner [expr {$slash > 0 ? [string range $name 0 [expr {$slash - 1}]] : ""}]
        if {$owner ni $tiles} { set owner base }
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq ""} continue
        dict lappend arrivals $owner [expr {($early + $late) / 2.0}]
    }
    return $arrivals
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

# Worst slack of all paths, then of the paths between registers alone,
# once the ports are cut off in this session. A search from every register
# is far slower than this.
proc worst_slacks {} {
    set all [list [worst_slack -max] [worst_slack -min]]
    set_false_path -from [all_inputs]
    set_false_path -to [all_outputs]
    return [list {*}$all [worst_slack -max] [worst_slack -min]]
}

if {[catch {
    set tiles [read_design]
    set arrivals [tile_arrivals $tiles]
    lassign [worst_slacks] all_setup all_hold setup hold
} message]} {
    puts "ERROR $message"
    puts "flat_timing: FAIL, the check could not run"
    exit 1
}

set misses 0
set report [open $::env(FLAT_REPORT) w]
puts $report "# flat timing, $corner corner, $mode mode"

# Slack
foreach {kind slack} [list setup $setup hold $hold] {
    if {$slack eq "" || ![string is double -strict $slack]} {
        puts "ERROR no $kind slack was timed"
        puts "flat_timing: FAIL, the check could not run"
        exit 1
    }
    set text "$corner $mode worst $kind slack between registers [ps $slack] ps"
    puts $report "${kind}_slack_ps $slack"
    if {$slack < 0} {
        puts "MISS  $text"
        incr misses
    } else {
        puts "PASS  $text"
    }
}

# The port budgets count from the mean clock arrival, which the flat run
# takes over the tiles' registers as well, so paths from and to the ports
# are shown but judged by each level's sign-off.
foreach {kind slack} [list setup $all_setup hold $all_hold] {
    if {[string is double -strict $slack]} { puts "INFO  $corner $mode worst $kind slack with the ports [ps $slack] ps" }
}

# Skew between tiles
set means {}
foreach tile $tiles {
    if {![dict exists $arrivals $tile]} {
        puts "ERROR no clock reaches the registers of $tile"
        puts "flat_timing: FAIL, the check could not run"
        exit 1
    }
    set values [dict get $arrivals $tile]
    set value  [mean $values]
    lappend means $value
    set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    puts "INFO  $tile: [llength $values] registers, mean clock arrival [ps $value] ps, spread [ps $spread] ps"
    puts $report "arrival $tile [format %.2f $value]"
}
if {[dict exists $arrivals base]} {
    set base [mean [dict get $arrivals base]]
    puts "INFO  base: [llength [dict get $arrivals base]] registers, mean clock arrival [ps $base] ps"
}
set adjacent 0.0
for {set index 1} {$index < [llength $means]} {incr index} {
    set step [expr {abs([lindex $means $index] - [lindex $means [expr {$index - 1}]])}]
    set adjacent [expr {max($adjacent, $step)}]
}
set skew [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
puts $report "inter_tile_skew_ps $skew"
close $report

set text "$corner $mode inter-tile clock skew [ps $skew] ps (adjacent tiles [ps $adjacent] ps)"
if {$skew > $skew_limit_ps} {
    puts "MISS  $text, over $skew_limit_ps ps"
    incr misses
} else {
    puts "PASS  $text, at most $skew_limit_ps ps"
}

# The worst path of each kind between registers, for the record
foreach delay {max min} {
    report_checks -path_delay $delay -format full_clock_expanded -digits 1 >> $::env(FLAT_REPORT)
}

if {$misses} {
    puts "flat_timing: FAIL, $misses misses"
    exit 1
}
puts "flat_timing: PASS"
exit 0
