# ============================================================================
# tile.sdc : superlane tile constraints, all modes
# ============================================================================

# ICU_MODE picks the sign-off mode. The flow runs "flow", which is func with
# scan_en_in and test_mode_in left free, so that shift paths get the same
# hold repair as the functional ones.
if {![info exists ::env(ICU_MODE)] || $::env(ICU_MODE) ni {func shift capture flow}} {
    error "tile.sdc: ICU_MODE must be func, shift, capture or flow"
}
set mode $::env(ICU_MODE)

# ICU_GRADE picks the core clock of func: 1g0 is the specification's 1.0 GHz
# and the default, 1g2 the 1.2 GHz speed grade (833 ps). The flow builds at
# the grade. Both grades ask the same minimum of every port, so one layout
# meets the hold checks of both.
set grade [expr {[info exists ::env(ICU_GRADE)] ? $::env(ICU_GRADE) : "1g0"}]
if {$grade ni {1g0 1g2}} {
    error "tile.sdc: ICU_GRADE must be 1g0 or 1g2"
}

source /opt/signoff/sdc.tcl

# ============================================================================
# Clock
# ============================================================================

set core_period [dict get {1g0 1000 1g2 833} $grade]
set period [dict get [dict create func $core_period flow $core_period shift 5000 capture 5000] $mode]

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# Driven by the leaf buffer of the column's clock tree in the channel below.
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports clk]

# ============================================================================
# Modes
# ============================================================================

# Both test controls are static within a mode, so each mode holds them.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports test_mode_in]
    set_case_analysis 0 [get_ports scan_en_in]
} elseif {$mode eq "shift"} {
    set_case_analysis 1 [get_ports test_mode_in]
    set_case_analysis 1 [get_ports scan_en_in]
} elseif {$mode eq "capture"} {
    set_case_analysis 1 [get_ports test_mode_in]
    set_case_analysis 0 [get_ports scan_en_in]
}

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# ============================================================================
# Ports
# ============================================================================

set word_inputs   [get_ports {rst_in in_valid[*] in_word[*] scan_down_in[*]}]
set word_outputs  [get_ports {rst_out out_valid[*] out_word[*] scan_down_out[*]}]
set chain_inputs  [get_ports {scan_up_in[*]}]
set chain_outputs [get_ports {scan_up_out[*]}]
set controls      [get_ports {ctrl_west[*] ctrl_east[*]}]
set test_inputs   [get_ports {scan_en_in test_mode_in}]
set test_outputs  [get_ports {scan_en_out test_mode_out}]

foreach group {word_inputs word_outputs chain_inputs chain_outputs controls test_inputs test_outputs} {
    if {![llength [set $group]]} { error "tile.sdc: no port matches $group" }
}

# Every data input comes across a channel from the BUFx2 port buffer of the
# tile or base below (or above, for scan_down_in).
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y \
    [concat $word_inputs $chain_inputs $test_inputs]

# North and south outputs drive up to 10 um of channel (1.7 fF) and the next
# tile's port buffer (0.5 fF).
set_load 3 [concat $word_outputs $chain_outputs $test_outputs]

# Controls drive 5 um of side strip (0.9 fF) and the strip buffer (0.5 fF).
set_load 2 $controls

# ============================================================================
# Budgets
# ============================================================================

# Sign-off times one corner at a time, and its budgets count from the register
# nearest the mean clock arrival at that corner. The flow's repairs load the
# slow and fast corners together, where at_mean_arrival takes one register
# for both, and on release 1.3's column that register sat 12 ps earlier than
# sign-off's at SS, so the flow read the fetch inputs 12 ps kinder. With two
# corners loaded, an input budget here counts from a register at or after
# sign-off's at the slow corner and at or before it at the fast one, and an
# output budget from the mirror image. Setup at SS and hold at FF then read
# no kinder in the flow than at sign-off.
proc budget_reference {clock direction} {
    if {$direction ni {input output}} { error "budget_reference: direction must be input or output" }

    # Register clock pins and their latency at each corner. sta and
    # OpenROAD measure the tree with the helper's inner procs, the router
    # with its public ones, and synthesis has no tree to measure.
    set times {}
    if {[info commands ::clock_arrival::measure] ne ""} {
        lassign [::clock_arrival::measure $clock] name pins means
        if {[dict size $means] < 2} { return [at_mean_arrival $clock] }
        dict for {pin corners} $pins {
            set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
            if {[dict exists $rising $name]} { dict set times $pin [dict get $rising $name] }
        }
    } elseif {[info commands ::clock_arrival::sinks] ne ""} {
        set name [get_name [lindex [get_clocks $clock] 0]]
        set found [::clock_arrival::sinks $clock]

        # A session with several modes measures the clock in each mode that
        # has it. Only the scenes of the mode named like this one count.
        if {[dict size $found] > 2 && [info exists ::env(ICU_MODE)]} {
            set names [lmap scene [get_scenes -modes $::env(ICU_MODE)] { get_name $scene }]
            set found [dict filter $found script {corner pins} { expr {$corner in $names} }]
        }
        if {[dict size $found] < 2} { return [at_mean_arrival $clock] }
        set means {}
        dict for {corner pins} $found {
            dict set means $corner [::clock_arrival::mean $pins]
            dict for {pin time} $pins { dict set times $pin $corner $time }
        }
    } else {
        return [at_mean_arrival $clock]
    }
    if {[dict size $means] > 2} { error "budget_reference: [dict size $means] corners loaded, expected one or two" }

    # The slow corner is the one with the later mean
    lassign [dict keys $means] first second
    if {[dict get $means $first] >= [dict get $means $second]} {
        set slow $first; set fast $second
    } else {
        set slow $second; set fast $first
    }
    dict for {pin corner_times} $times {
        if {![dict exists $corner_times $slow] || ![dict exists $corner_times $fast]} { dict unset times $pin }
    }
    if {![dict size $times]} { error "budget_reference: $name reaches no register upright at both corners" }

    # Sign-off's reference at each corner, ties broken by name as it does
    foreach corner [list $slow $fast] {
        set ranked {}
        dict for {pin corner_times} $times {
            set time [dict get $corner_times $corner]
            lappend ranked [list [expr {abs($time - [dict get $means $corner])}] [get_full_name $pin] $time]
        }
        set signoff($corner) [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
    }

    # Inputs count from no earlier at the slow corner and no later at the
    # fast one, outputs the other way round.
    set sign [expr {$direction eq "input" ? 1 : -1}]
    set ranked {}
    dict for {pin corner_times} $times {
        set late  [expr { $sign * ([dict get $corner_times $slow] - $signoff($slow))}]
        set early [expr {-$sign * ([dict get $corner_times $fast] - $signoff($fast))}]
        if {$late < 0 || $early < 0} continue
        lappend ranked [list [expr {max($late, $early)}] [get_full_name $pin] $pin]
    }
    if {![llength $ranked]} {
        error "budget_reference: no register of $name is as pessimistic as sign-off's reference at both corners for ${direction}s"
    }
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] excess label pin
    set ::budget_reference_excess($name,$direction) $excess
    return [list -clock $name -reference_pin $pin]
}


# Delays in ps from the mean register clock.
# Every north or south output holds its bit 40 ps past the edge, so the next
# tile's input minimum of 20 ps allows for the 20 ps inter-tile skew.
# Every up chain, the base's too, ends in a lockup latch that opens at the
# falling edge, so scan_up_out holds its bit 250 ps in func and 2000 ps in
# the test modes. The next tile sees no change before 230 ps in func, or
# 730 ps in shift, where it may shift 1250 ps later. Budgets and Sizes,
# sections 3.3 and 3.6, derive each grade's func figures from the column's.
#
#                       func and flow, max and min
set grade_budgets [dict create \
    1g0 [dict create \
        word_in   {570   20} word_out  {500  -40} \
        chain_in  {770  230} chain_out {300 -250} \
        control   {460  -10} test_in   {250    0} test_out  {250    0}] \
    1g2 [dict create \
        word_in   {486   20} word_out  {417  -40} \
        chain_in  {663  230} chain_out {240 -250} \
        control   {394  -10} test_in   {209    0} test_out  {209    0}] \
]
#                       shift          capture
#                       max    min     max    min
set budgets [dict create \
    word_in   [dict create shift {4570    20} capture {4570    20}] \
    word_out  [dict create shift {4500   -40} capture {4500   -40}] \
    chain_in  [dict create shift {3070   730} capture {3070   730}] \
    chain_out [dict create shift {2000 -2000} capture {2000 -2000}] \
    control   [dict create shift {2060   -10} capture {2060   -10}] \
    test_in   [dict create shift {1250     0} capture {1250     0}] \
    test_out  [dict create shift {1250     0} capture {1250     0}] \
]
# func and the flow take the grade's figures.
dict for {group figures} [dict get $grade_budgets $grade] {
    dict set budgets $group func $figures
    dict set budgets $group flow $figures
}

set budget_mode $mode
set launch_in  [budget_reference clk input]
set launch_out [budget_reference clk output]

foreach {group ports} [list word_in $word_inputs chain_in $chain_inputs test_in $test_inputs] {
    lassign [dict get $budgets $group $budget_mode] late early
    set_input_delay {*}$launch_in -max $late  $ports
    set_input_delay {*}$launch_in -min $early $ports
}

foreach {group ports} [list word_out $word_outputs chain_out $chain_outputs control $controls test_out $test_outputs] {
    lassign [dict get $budgets $group $budget_mode] late early
    set_output_delay {*}$launch_out -max $late  $ports
    set_output_delay {*}$launch_out -min $early $ports
}
