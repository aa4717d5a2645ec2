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

source /opt/signoff/sdc.tcl

# ============================================================================
# Clock
# ============================================================================

set period [dict get {func 1000 flow 1000 shift 5000 capture 5000} $mode]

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

# Delays in ps from the mean register clock.
# Every north or south output holds its bit 40 ps past the edge, so the next
# tile's input minimum of 20 ps allows for the 20 ps inter-tile skew.
# Every up chain, the base's too, ends in a lockup latch that opens at the
# falling edge, so scan_up_out holds its bit 250 ps in func and 2000 ps in
# the test modes. The next tile sees no change before 230 ps in func, or
# 730 ps in shift, where it may shift 1250 ps later.
#
#                                        func, flow     shift          capture
#                                        max   min      max    min     max    min
set budgets [dict create \
    word_in   [dict create func {570   20} shift {4570    20} capture {4570    20}] \
    word_out  [dict create func {500  -40} shift {4500   -40} capture {4500   -40}] \
    chain_in  [dict create func {770  230} shift {3070   730} capture {3070   730}] \
    chain_out [dict create func {300 -250} shift {2000 -2000} capture {2000 -2000}] \
    control   [dict create func {460  -10} shift {2060   -10} capture {2060   -10}] \
    test_in   [dict create func {250    0} shift {1250     0} capture {1250     0}] \
    test_out  [dict create func {250    0} shift {1250     0} capture {1250     0}] \
]

set budget_mode [expr {$mode eq "flow" ? "func" : $mode}]
set launch [at_mean_arrival clk]

foreach {group ports} [list word_in $word_inputs chain_in $chain_inputs test_in $test_inputs] {
    lassign [dict get $budgets $group $budget_mode] late early
    set_input_delay {*}$launch -max $late  $ports
    set_input_delay {*}$launch -min $early $ports
}

foreach {group ports} [list word_out $word_outputs chain_out $chain_outputs control $controls test_out $test_outputs] {
    lassign [dict get $budgets $group $budget_mode] late early
    set_output_delay {*}$launch -max $late  $ports
    set_output_delay {*}$launch -min $early $ports
}
