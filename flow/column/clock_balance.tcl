# ============================================================================
# clock_balance.tcl : APB tree and test clock lines to the core tree's time
# ============================================================================

# In shift and capture the base's core and APB registers both take
# test_clk0, through the root and the APB mux, and in shift each tile pair
# takes its test clock at its pair mux. The tree builder balances each
# functional clock alone, so the APB tree and the test clock lines come out
# far earlier than the core tree, which waits for the spine to the tiles.
# Each gets a row of buffers at its root until it arrives with the core
# tree, so that hold in the test modes needs no more than repair of the
# rest.

source [file join [file dirname [info script]] clock_cells.tcl]

set block  [ord::get_db_block]
set unit   [$block getDbUnitsPerMicron]

namespace eval clock_balance {
    variable master BUFx2_ASAP7_75t_R
    variable most   40
}

# Late arrival at a pin given by its full name, at the slow corner
proc clock_balance::late {pin} {
    estimate_parasitics -placement
    get_property [get_pins [string map {[ \\[ ] \\]} $pin]] arrival_max_rise
}

# Adds buffers in front of the loads until the pin, the first of them,
# reaches the target, stopping half a buffer short of it. Each new buffer
# goes right in front of the loads, behind the ones before it.
proc clock_balance::delay_to {loads target prefix x y} {
    variable master
    variable most
    set pin "[[[lindex $loads 0] getInst] getName]/[[[lindex $loads 0] getMTerm] getName]"
    set pin [string map {\\ {}} $pin]
    set added 0
    set before [late $pin]
    set step 0
    while {$added < $most} {
        set now [late $pin]
        if {$now >= $target - $step / 2} break
        clock_cells::insert [[lindex $loads 0] getNet] $master ${prefix}_$added $x $y $loads
        incr added
        set step [expr {([late $pin] - $before) / $added}]
    }
    puts [format "clock_balance: %s %d buffers, %.1f to %.1f ps against %.1f" $prefix $added $before [late $pin] $target]
}

# ----------------------------------------------------------------------------
# APB tree
# ----------------------------------------------------------------------------

# The APB registers' mean arrival is brought to the core registers', both
# counted from their ports at the slow corner. The buffers stand beside the
# APB mux.
set apb_mux [clock_cells::cell u_apb_mux.u_mux]
set apb_net [[$apb_mux findITerm Y] getNet]
set gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival pclk slow]}]
set loads {}
foreach iterm [$apb_net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
}
set first "[[[lindex $loads 0] getInst] getName]/[[[lindex $loads 0] getMTerm] getName]"
set box [$apb_mux getBBox]
clock_balance::delay_to $loads [expr {[clock_balance::late $first] + $gap}] clock_apb_delay [expr {[$box xMax] + 1}] [$box yMin]

# ----------------------------------------------------------------------------
# Test clock lines
# ----------------------------------------------------------------------------

# Each test clock is timed for the purpose alone, and its line is delayed
# until it reaches its pair mux when the spine does, less what the test
# clock's port buffer adds on the way to the root mux. Then every mode sees
# the tiles clocked with the base.
set stopped [get_ports {test_clk0 test_clk1 test_clk2 test_clk3}]
unset_case_analysis $stopped
for {set pair 0} {$pair < 4} {incr pair} {
    create_clock -name probe$pair -period 5000 [get_ports test_clk$pair]
}
set_propagated_clock [get_clocks probe*]

set root_skew [expr {[clock_balance::late u_root_mux.u_mux/A1] - [clock_balance::late u_root_mux.u_mux/B1]}]
for {set pair 0} {$pair < 4} {incr pair} {
    set mux   [clock_cells::cell gen_pair\[$pair\].u_pair_mux.u_mux]
    set spine [clock_balance::late "gen_pair\[$pair\].u_pair_mux.u_mux/B1"]
    set box   [$mux getBBox]
    clock_balance::delay_to [list [$mux findITerm A1]] [expr {$spine + $root_skew}] clock_test_delay_$pair \
        [expr {[$box xMin] - round(6 * $unit)}] [$box yMin]
}

foreach clock [get_clocks probe*] { delete_clock $clock }
set_case_analysis 0 $stopped

clock_cells::hold
