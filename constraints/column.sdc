# ============================================================================
# column.sdc : ICU column constraints, all modes
# ============================================================================

# ICU_MODE picks the sign-off mode. The flow runs "flow", which is func with
# scan_en and test_mode left free, so that shift paths get the same hold
# repair as the functional ones.
if {![info exists ::env(ICU_MODE)] || $::env(ICU_MODE) ni {func shift capture flow}} {
    error "column.sdc: ICU_MODE must be func, shift, capture or flow"
}
set mode $::env(ICU_MODE)
set functional [expr {$mode in {func flow}}]

# ICU_GRADE picks the core clock of func: 1g0 is the specification's 1.0 GHz
# and the default, 1g2 the 1.2 GHz speed grade (833 ps), whose core ports
# keep the same share of the cycle. The flow builds at the grade.
set grade [expr {[info exists ::env(ICU_GRADE)] ? $::env(ICU_GRADE) : "1g0"}]
if {$grade ni {1g0 1g2}} {
    error "column.sdc: ICU_GRADE must be 1g0 or 1g2"
}
set core_period [dict get {1g0 1000 1g2 833} $grade]

source /opt/signoff/sdc.tcl

# ============================================================================
# Clocks
# ============================================================================

if {$functional} {
    create_clock -name clk  -period $core_period [get_ports clk]
    create_clock -name pclk -period 10000 [get_ports pclk]
} else {
    #                                            rise   fall
    create_clock -name tclk0 -period 5000 -waveform {   0 2500} [get_ports test_clk0]
}
# In capture the pair muxes select the spine, so tclk1 to tclk3 reach no
# register there. They are defined in both test modes all the same, since
# the tester runs all four.
if {!$functional} {
    create_clock -name tclk1 -period 5000 -waveform {1250 3750} [get_ports test_clk1]
    create_clock -name tclk2 -period 5000 -waveform {2500 5000} [get_ports test_clk2]
    create_clock -name tclk3 -period 5000 -waveform {3750 6250} [get_ports test_clk3]
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# Driven by the chip's clock tree, which ends in a BUFx8 at each port.
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk pclk test_clk*}]

# ============================================================================
# Modes
# ============================================================================

# Both test controls are static within a mode, so each mode holds them.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    set_case_analysis 1 [get_ports test_mode]

    # A clock gate whose SE pin is held at 1 passes no clock in OpenSTA, so
    # a case value on the scan_en port would leave every gated register of
    # the base untimed in shift. scan_en is held at 1 where it selects
    # instead: the scan flops, the pair muxes and the tiles' inputs.
    # The synthesized netlist has no scan flops yet.
    set scan_flops [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*" *]
    if {[llength $scan_flops]} {
        set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
    }
    set_case_analysis 1 [get_pins {gen_pair[*].u_pair_mux.u_mux/A2 gen_pair[*].u_pair_mux.u_select_inv/A}]

    # Once the selects are held, scan_en reaches only the clock gates' SE
    # pins. It changes only while every clock is stopped, a full test period
    # ahead of the next edge, so one test period bounds it and it needs no
    # hold.
    set_max_delay 5000 -from [get_ports scan_en]
    set_false_path -hold -from [get_ports scan_en]

    # The tile's timing model is written in func, so the tile's own scan
    # selects are out of its reach and only its input is held.
    set tile_inputs [get_pins -quiet {gen_tile[*].u_tile/scan_en_in}]
    if {[llength $tile_inputs] && ![get_property [lindex $tile_inputs 0] is_hierarchical]} {
        set_case_analysis 1 $tile_inputs

        # Every tile register takes its scan input in shift, so the
        # functional inputs need no hold, which the model would check as in
        # func. The flat run times them with the tile netlist.
        set_false_path -hold -to [get_pins {gen_tile[*].u_tile/in_valid[*] gen_tile[*].u_tile/in_word[*] gen_tile[*].u_tile/rst_in}]
    }
} elseif {$mode eq "capture"} {
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
}

# The tester stops the clocks that a mode does not use, low. The flow times
# the functional clocks alone.
set stopped [dict create func {test_clk0 test_clk1 test_clk2 test_clk3} \
                         flow {test_clk0 test_clk1 test_clk2 test_clk3} \
                         shift {clk pclk} capture {clk pclk}]
if {[dict exists $stopped $mode]} {
    set_case_analysis 0 [get_ports [dict get $stopped $mode]]
}

# A tile's timing view carries no constant through its scan_en and
# test_mode feedthroughs, so each mode also holds the tiles' copies. These
# reach the next tile and the pair mux selects, so each pair in shift takes
# its own test clock and not the spine's as well.
set feedthroughs [dict create func {0 0} shift {1 1} capture {1 0}]
if {[dict exists $feedthroughs $mode]} {
    lassign [dict get $feedthroughs $mode] test_mode_value scan_en_value
    set_case_analysis $test_mode_value [get_pins {gen_tile[*].u_tile/test_mode_out}]
    set_case_analysis $scan_en_value   [get_pins {gen_tile[*].u_tile/scan_en_out}]
}

# The flow leaves both controls free, so that the scan paths get the same
# hold repair as the functional ones. Both change only while every clock is
# stopped, and the tester waits a full test period before the next edge, so
# one test period bounds their way through the enable tree and the tiles.
if {$mode eq "flow"} {
    set_max_delay 5000 -from [get_ports {test_mode scan_en}]

    # A free select would carry its input delay into the clock network as a
    # clock arrival. The selects are static while clocks run, and every
    # sign-off mode holds them by case analysis, so no arc from a clock
    # mux's select is timed here.
    set clock_muxes [get_cells {u_root_mux.u_mux u_apb_mux.u_mux gen_pair[*].u_pair_mux.u_mux}]
    set_disable_timing -from A2 -to Y $clock_muxes
    set_disable_timing -from B2 -to Y $clock_muxes
}

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# ============================================================================
# Crossings and resets
# ============================================================================

if {$functional} {
    # clk and pclk are asynchronous. Every crossing goes through a
    # synchronizer or holds its data until a synchronized request, which
    # takes two cycles of the receiving clock, so one core cycle bounds the
    # settling of each crossing path with a cycle to spare.
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
    set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
}

# Both resets are asserted asynchronously and reach only their two-flop
# synchronizers. One core cycle keeps the pin-to-synchronizer wires short, so
# every first stage sees the same edge.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# ============================================================================
# Ports
# ============================================================================

set fetch_inputs   [get_ports {fetch_valid[*] fetch_word[*]}]
set sync_input     [get_ports sync_notify]
set credit_outputs [get_ports {fetch_credit[*] sync_ready}]
set controls       [get_ports {ctrl_west[*] ctrl_east[*]}]
set apb_inputs     [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_outputs    [get_ports {prdata[*] pready pslverr}]
set scan_inputs    [get_ports {scan_in[*]}]
set scan_outputs   [get_ports {scan_out[*]}]
set test_inputs    [get_ports {test_mode scan_en}]
set core_reset     [get_ports rst_n]
set apb_reset      [get_ports presetn]

foreach group {fetch_inputs sync_input credit_outputs controls apb_inputs apb_outputs
               scan_inputs scan_outputs test_inputs core_reset apb_reset} {
    if {![llength [set $group]]} { error "column.sdc: no port matches $group" }
}

# Every data input is driven by a BUFx4 port buffer of the neighbouring unit.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y \
    [concat $fetch_inputs $sync_input $apb_inputs $scan_inputs $test_inputs $core_reset $apb_reset]

# Outputs drive up to 20 um of wire (3.5 fF) and a receiving port buffer
# (0.5 fF) in the neighbouring unit.
set_load 4 [concat $credit_outputs $controls $apb_outputs $scan_outputs]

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


# Delays in ps from the mean register clock. In func the fetch, sync, credit,
# control and APB budgets are the specification's, and at the speed grade
# the core ports keep their share of the cycle: 45%, 55%, 45% and 40%. The
# scan ports idle in func and get half the core cycle, and the test inputs,
# held in every sign-off mode, a quarter. In both test modes the tester
# drives and strobes every port within the 5 ns test cycle, and each way
# takes 40% of it, which leaves 3 ns inside for paths that meet the core
# cycle in func.
#
set budgets [dict create]
foreach {group clock percent test} {
    fetch_in   clk  45 2000
    sync_in    clk  55 2000
    credit_out clk  45 2000
    control    clk  40 2000
    scan_in    clk  50 2000
    scan_out   clk  50 2000
    test_in    clk  25 1250
} {
    dict set budgets $group [dict create func [list $clock [expr {round($core_period * $percent * 10) / 1000.0}] 0] \
                                         test [list tclk0 $test 0]]
}
dict set budgets apb_in     [dict create func {pclk 5000 0} test {tclk0 2000 0}]
dict set budgets apb_out    [dict create func {pclk 5000 0} test {tclk0 2000 0}]
dict set budgets core_reset [dict create func {clk     0 0} test {tclk0    0 0}]
dict set budgets apb_reset  [dict create func {pclk    0 0} test {tclk0    0 0}]
set budget_mode [expr {$functional ? "func" : "test"}]

set launch_in  [dict create]
set launch_out [dict create]
foreach clock [expr {$functional ? {clk pclk} : $mode eq "shift" ? {tclk0 tclk1 tclk2 tclk3} : {tclk0}}] {
    dict set launch_in  $clock [budget_reference $clock input]
    dict set launch_out $clock [budget_reference $clock output]
}

# The resets' delays only give their synchronizer paths a clock; the bound
# above replaces the check.
foreach {group ports} [list fetch_in $fetch_inputs sync_in $sync_input apb_in $apb_inputs \
                            scan_in $scan_inputs test_in $test_inputs \
                            core_reset $core_reset apb_reset $apb_reset] {
    lassign [dict get $budgets $group $budget_mode] clock late early
    set_input_delay {*}[dict get $launch_in $clock] -max $late  $ports
    set_input_delay {*}[dict get $launch_in $clock] -min $early $ports
}

foreach {group ports} [list credit_out $credit_outputs apb_out $apb_outputs scan_out $scan_outputs] {
    lassign [dict get $budgets $group $budget_mode] clock late early
    set_output_delay {*}[dict get $launch_out $clock] -max $late  $ports
    set_output_delay {*}[dict get $launch_out $clock] -min $early $ports
}

# In shift each tile pair's controls leave on that pair's test clock, so
# tile k's bits are timed against tclk(k/2).
if {$mode eq "shift"} {
    set tiles    8
    set per_tile [expr {[llength $controls] / (2 * $tiles)}]
    for {set tile 0} {$tile < $tiles} {incr tile} {
        set clock tclk[expr {$tile / 2}]
        set bits {}
        for {set bit [expr {$tile * $per_tile}]} {$bit < ($tile + 1) * $per_tile} {incr bit} {
            lappend bits "ctrl_west\[$bit\]" "ctrl_east\[$bit\]"
        }
        lassign [dict get $budgets control test] unused late early
        set_output_delay {*}[dict get $launch_out $clock] -max $late  [get_ports $bits]
        set_output_delay {*}[dict get $launch_out $clock] -min $early [get_ports $bits]
    }
} else {
    lassign [dict get $budgets control $budget_mode] clock late early
    set_output_delay {*}[dict get $launch_out $clock] -max $late  $controls
    set_output_delay {*}[dict get $launch_out $clock] -min $early $controls
}
