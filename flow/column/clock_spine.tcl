# ============================================================================
# clock_spine.tcl : tile clock spine and test clock lines
# ============================================================================

source [file join [file dirname [info script]] clock_cells.tcl]

set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]
set tiles $clock_cells::tiles

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ----------------------------------------------------------------------------
# Spine
# ----------------------------------------------------------------------------

# The spine leaves the root mux through one buffer beside it and climbs the
# middle of the column, over tile 0's clock pin, to the channel below tile 3.
# There it branches as an H-tree down to the channel below tile 1 and up to
# that below tile 5, and each branch feeds the two pair muxes beside it, one
# tile pitch away on either side. Each pair mux drives one leaf buffer a
# tile, both beside it.
#
#   cell                   master               channel below tile
set spine_cells {
    clock_spine_root       BUFx16f_ASAP7_75t_R  root
    clock_spine_climb      BUFx16f_ASAP7_75t_R  1
    clock_spine_centre     BUFx16f_ASAP7_75t_R  3
    clock_spine_lower      BUFx12_ASAP7_75t_R   1
    clock_spine_upper      BUFx12_ASAP7_75t_R   5
}
set leaf_master BUFx16f_ASAP7_75t_R
set base_leaf_master  BUFx16f_ASAP7_75t_R
set pair_stage_master BUFx2_ASAP7_75t_R

set root_mux [clock_cells::cell u_root_mux.u_mux]
set spine_x  [lindex [centre [[[lindex $tiles 0] findITerm clk] getBBox]] 0]

foreach {name master where} $spine_cells {
    if {$where eq "root"} {
        set box [$root_mux getBBox]
        set cells($name) [clock_cells::add $master $name [expr {[$box xMax] + 1}] [$box yMin]]
    } else {
        set cells($name) [clock_cells::add $master $name $spine_x [clock_cells::channel_y $where]]
    }
}

set pair_muxes {}
for {set pair 0} {2 * $pair < [llength $tiles]} {incr pair} {
    lappend pair_muxes [clock_cells::cell gen_pair\[$pair\].u_pair_mux.u_mux]
}

set spine_net [[$root_mux findITerm Y] getNet]
foreach mux $pair_muxes { clock_cells::rewire [$mux findITerm B1] }
[$cells(clock_spine_root) findITerm A] connect $spine_net

clock_cells::drive $cells(clock_spine_root)   clock_spine_rise   [list [$cells(clock_spine_climb) findITerm A]]
clock_cells::drive $cells(clock_spine_climb)  clock_spine_top    [list [$cells(clock_spine_centre) findITerm A]]
clock_cells::drive $cells(clock_spine_centre) clock_spine_branch [list [$cells(clock_spine_lower) findITerm A] \
                                                                       [$cells(clock_spine_upper) findITerm A]]
clock_cells::drive $cells(clock_spine_lower)  clock_spine_pairs_lower [list [[lindex $pair_muxes 0] findITerm B1] \
                                                                            [[lindex $pair_muxes 1] findITerm B1]]
clock_cells::drive $cells(clock_spine_upper)  clock_spine_pairs_upper [list [[lindex $pair_muxes 2] findITerm B1] \
                                                                            [[lindex $pair_muxes 3] findITerm B1]]

# ----------------------------------------------------------------------------
# Tile leaves
# ----------------------------------------------------------------------------

# The upper tile's leaf net crosses the lower tile on M7. The router makes
# the lower one's as long, so that both tiles of a pair see the same wire.
# A BUFx2 between the pair mux and its two leaves keeps the tiles as far
# behind the mux as the base's own tree, which hangs from pair mux 0.
foreach mux $pair_muxes {
    set pair [lsearch -exact $pair_muxes $mux]
    set box  [$mux getBBox]
    set pair_net [[$mux findITerm Y] getNet]
    set leaves {}
    foreach k [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
        set leaf [clock_cells::add $leaf_master clock_tile_leaf_$k [expr {[$box xMax] + 1}] [$box yMin]]
        set clock_pin [[lindex $tiles $k] findITerm clk]
        clock_cells::rewire $clock_pin
        clock_cells::drive $leaf clock_tile_$k [list $clock_pin]
        lappend leaves [$leaf findITerm A]
    }
    set stage [clock_cells::add $pair_stage_master clock_pair_stage_$pair [expr {[$box xMax] + 1}] [$box yMin]]
    clock_cells::drive $stage clock_pair_$pair $leaves
    [$stage findITerm A] connect $pair_net
    $pair_net setSigType CLOCK
    lappend clock_cells::nets $pair_net
}

# ----------------------------------------------------------------------------
# Base leaf
# ----------------------------------------------------------------------------

# The base's tree hangs from pair mux 0 beside tile 0's leaf, as a ninth
# leaf. Pair mux 0 passes test_clk0 whenever it leaves the spine, which the
# root mux then carries too, so its output is the root mux's clock in every
# mode. The base and tiles 0 and 1 thus share their clock down to that mux
# in func, capture and shift, and below it each side has a leaf and a tree
# of small stages.
set pair_box  [[lindex $pair_muxes 0] getBBox]
set base_leaf [clock_cells::add $base_leaf_master clock_base_leaf \
                   [expr {[$pair_box xMin] - round(3 * $unit)}] [$pair_box yMin]]
set base_net  [odb::dbNet_create $block clock_base]
$base_net setSigType CLOCK
[$base_leaf findITerm Y] connect $base_net
set base_loads {}
foreach iterm [$spine_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $cells(clock_spine_root)} { lappend base_loads $iterm }
}
foreach iterm $base_loads { clock_cells::rewire $iterm $base_net }
[$base_leaf findITerm A] connect [[[lindex $pair_muxes 0] findITerm Y] getNet]

# ----------------------------------------------------------------------------
# Test clock lines
# ----------------------------------------------------------------------------

# Test clock g runs from its port on the base's west edge to pair mux g,
# with a repeater in every second channel on the way, beside the spine.
# test_clk0 also feeds the root and APB muxes. A port left without a buffer
# by port buffering, which skips ports held by case analysis, gets one here.
for {set pair 0} {$pair < [llength $pair_muxes]} {incr pair} {
    set port     [$block findBTerm test_clk$pair]
    set port_net [$port getNet]
    set mux_pin  [[lindex $pair_muxes $pair] findITerm A1]

    set buffer NULL
    foreach iterm [$port_net getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} { set buffer [$iterm getInst] }
    }
    if {$buffer eq "NULL"} {
        lassign [centre [[lindex [$port getBPins] 0] getBBox]] x y
        set buffer [clock_cells::insert $port_net BUFx8_ASAP7_75t_R test_clock_${pair}_port $x $y]
    }
    set line [[$buffer findITerm Y] getNet]

    for {set k 1} {$k < 2 * $pair} {incr k 2} {
        set repeater [clock_cells::add BUFx8_ASAP7_75t_R test_clock_${pair}_repeater_$k \
            [expr {$spine_x - round(4 * $unit)}] [clock_cells::channel_y $k]]
        [$repeater findITerm A] connect $line
        set line [clock_cells::drive $repeater test_clock_${pair}_line_$k [list $mux_pin]]
    }
}

# The tree builder and repair keep the spine as drawn, and time behind it
# into the tiles when they balance the base's tree.
clock_cells::hold
puts "clock_spine: [llength $clock_cells::cells] cells fixed, spine at x [format %.3f [expr {double($spine_x) / $unit}]] um"
